# opens and dead ends of the signal wiring, found by metal alone; the rule checker leaves them
# unmarked (DRT-9953 names their count). The file's value is the count, and the log lists the first 20
check_wiring
