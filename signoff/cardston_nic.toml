include = "signoff/cardston_nic.limits.toml"
design = "design.json"
patience = 3

# the partition's views, from its routed layout, and the top's build; a run may point at others with -D
[vars]
partition_views = "build/link_port/abstract"
top_build = "build/cardston_nic"
layout = "final"

[files]
synth = "$top_build/synth/cardston_nic.v"
def = "$top_build/$layout/cardston_nic.def"
gds = "$top_build/final/cardston_nic.gds"

[[mode]]
name = "func"
sdc = ["constraints/cardston_nic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cardston_nic_shift.sdc"]

# bump pads on the M9 straps, each rail's 50 um apart and 16 um long, as points every 2 um along the
# strap; flow/cardston_nic/grid.tcl writes this list for the outline of the run (grid/bump_sites.toml),
# and it must follow the outline
[power]
sources.VDD = [
    ["M9", 359.08, 43.00], ["M9", 359.08, 45.00], ["M9", 359.08, 47.00], ["M9", 359.08, 49.00], ["M9", 359.08, 51.00], ["M9", 359.08, 53.00],
    ["M9", 359.08, 55.00], ["M9", 359.08, 57.00], ["M9", 359.08, 93.00], ["M9", 359.08, 95.00], ["M9", 359.08, 97.00], ["M9", 359.08, 99.00],
    ["M9", 359.08, 101.00], ["M9", 359.08, 103.00], ["M9", 359.08, 105.00], ["M9", 359.08, 107.00], ["M9", 359.08, 143.00], ["M9", 359.08, 145.00],
    ["M9", 359.08, 147.00], ["M9", 359.08, 149.00], ["M9", 359.08, 151.00], ["M9", 359.08, 153.00], ["M9", 359.08, 155.00], ["M9", 359.08, 157.00],
    ["M9", 359.08, 193.00], ["M9", 359.08, 195.00], ["M9", 359.08, 197.00], ["M9", 359.08, 199.00], ["M9", 359.08, 201.00], ["M9", 359.08, 203.00],
    ["M9", 359.08, 205.00], ["M9", 359.08, 207.00], ["M9", 359.08, 243.00], ["M9", 359.08, 245.00], ["M9", 359.08, 247.00], ["M9", 359.08, 249.00],
    ["M9", 359.08, 251.00], ["M9", 359.08, 253.00], ["M9", 359.08, 255.00], ["M9", 359.08, 257.00], ["M9", 359.08, 293.00], ["M9", 359.08, 295.00],
    ["M9", 359.08, 297.00], ["M9", 359.08, 299.00], ["M9", 359.08, 301.00], ["M9", 359.08, 303.00], ["M9", 359.08, 305.00], ["M9", 359.08, 307.00],
    ["M9", 309.08, 43.00], ["M9", 309.08, 45.00], ["M9", 309.08, 47.00], ["M9", 309.08, 49.00], ["M9", 309.08, 51.00], ["M9", 309.08, 53.00],
    ["M9", 309.08, 55.00], ["M9", 309.08, 57.00], ["M9", 309.08, 93.00], ["M9", 309.08, 95.00], ["M9", 309.08, 97.00], ["M9", 309.08, 99.00],
    ["M9", 309.08, 101.00], ["M9", 309.08, 103.00], ["M9", 309.08, 105.00], ["M9", 309.08, 107.00], ["M9", 309.08, 143.00], ["M9", 309.08, 145.00],
    ["M9", 309.08, 147.00], ["M9", 309.08, 149.00], ["M9", 309.08, 151.00], ["M9", 309.08, 153.00], ["M9", 309.08, 155.00], ["M9", 309.08, 157.00],
    ["M9", 309.08, 193.00], ["M9", 309.08, 195.00], ["M9", 309.08, 197.00], ["M9", 309.08, 199.00], ["M9", 309.08, 201.00], ["M9", 309.08, 203.00],
    ["M9", 309.08, 205.00], ["M9", 309.08, 207.00], ["M9", 309.08, 243.00], ["M9", 309.08, 245.00], ["M9", 309.08, 247.00], ["M9", 309.08, 249.00],
    ["M9", 309.08, 251.00], ["M9", 309.08, 253.00], ["M9", 309.08, 255.00], ["M9", 309.08, 257.00], ["M9", 309.08, 293.00], ["M9", 309.08, 295.00],
    ["M9", 309.08, 297.00], ["M9", 309.08, 299.00], ["M9", 309.08, 301.00], ["M9", 309.08, 303.00], ["M9", 309.08, 305.00], ["M9", 309.08, 307.00],
    ["M9", 259.08, 43.00], ["M9", 259.08, 45.00], ["M9", 259.08, 47.00], ["M9", 259.08, 49.00], ["M9", 259.08, 51.00], ["M9", 259.08, 53.00],
    ["M9", 259.08, 55.00], ["M9", 259.08, 57.00], ["M9", 259.08, 93.00], ["M9", 259.08, 95.00], ["M9", 259.08, 97.00], ["M9", 259.08, 99.00],
    ["M9", 259.08, 101.00], ["M9", 259.08, 103.00], ["M9", 259.08, 105.00], ["M9", 259.08, 107.00], ["M9", 259.08, 143.00], ["M9", 259.08, 145.00],
    ["M9", 259.08, 147.00], ["M9", 259.08, 149.00], ["M9", 259.08, 151.00], ["M9", 259.08, 153.00], ["M9", 259.08, 155.00], ["M9", 259.08, 157.00],
    ["M9", 259.08, 193.00], ["M9", 259.08, 195.00], ["M9", 259.08, 197.00], ["M9", 259.08, 199.00], ["M9", 259.08, 201.00], ["M9", 259.08, 203.00],
    ["M9", 259.08, 205.00], ["M9", 259.08, 207.00], ["M9", 259.08, 243.00], ["M9", 259.08, 245.00], ["M9", 259.08, 247.00], ["M9", 259.08, 249.00],
    ["M9", 259.08, 251.00], ["M9", 259.08, 253.00], ["M9", 259.08, 255.00], ["M9", 259.08, 257.00], ["M9", 259.08, 293.00], ["M9", 259.08, 295.00],
    ["M9", 259.08, 297.00], ["M9", 259.08, 299.00], ["M9", 259.08, 301.00], ["M9", 259.08, 303.00], ["M9", 259.08, 305.00], ["M9", 259.08, 307.00],
    ["M9", 209.08, 43.00], ["M9", 209.08, 45.00], ["M9", 209.08, 47.00], ["M9", 209.08, 49.00], ["M9", 209.08, 51.00], ["M9", 209.08, 53.00],
    ["M9", 209.08, 55.00], ["M9", 209.08, 57.00], ["M9", 209.08, 93.00], ["M9", 209.08, 95.00], ["M9", 209.08, 97.00], ["M9", 209.08, 99.00],
    ["M9", 209.08, 101.00], ["M9", 209.08, 103.00], ["M9", 209.08, 105.00], ["M9", 209.08, 107.00], ["M9", 209.08, 143.00], ["M9", 209.08, 145.00],
    ["M9", 209.08, 147.00], ["M9", 209.08, 149.00], ["M9", 209.08, 151.00], ["M9", 209.08, 153.00], ["M9", 209.08, 155.00], ["M9", 209.08, 157.00],
    ["M9", 209.08, 193.00], ["M9", 209.08, 195.00], ["M9", 209.08, 197.00], ["M9", 209.08, 199.00], ["M9", 209.08, 201.00], ["M9", 209.08, 203.00],
    ["M9", 209.08, 205.00], ["M9", 209.08, 207.00], ["M9", 209.08, 243.00], ["M9", 209.08, 245.00], ["M9", 209.08, 247.00], ["M9", 209.08, 249.00],
    ["M9", 209.08, 251.00], ["M9", 209.08, 253.00], ["M9", 209.08, 255.00], ["M9", 209.08, 257.00], ["M9", 209.08, 293.00], ["M9", 209.08, 295.00],
    ["M9", 209.08, 297.00], ["M9", 209.08, 299.00], ["M9", 209.08, 301.00], ["M9", 209.08, 303.00], ["M9", 209.08, 305.00], ["M9", 209.08, 307.00],
    ["M9", 159.08, 193.00], ["M9", 159.08, 195.00], ["M9", 159.08, 197.00], ["M9", 159.08, 199.00], ["M9", 159.08, 201.00], ["M9", 159.08, 203.00],
    ["M9", 159.08, 205.00], ["M9", 159.08, 207.00], ["M9", 159.08, 243.00], ["M9", 159.08, 245.00], ["M9", 159.08, 247.00], ["M9", 159.08, 249.00],
    ["M9", 159.08, 251.00], ["M9", 159.08, 253.00], ["M9", 159.08, 255.00], ["M9", 159.08, 257.00], ["M9", 159.08, 293.00], ["M9", 159.08, 295.00],
    ["M9", 159.08, 297.00], ["M9", 159.08, 299.00], ["M9", 159.08, 301.00], ["M9", 159.08, 303.00], ["M9", 159.08, 305.00], ["M9", 159.08, 307.00],
    ["M9", 109.08, 193.00], ["M9", 109.08, 195.00], ["M9", 109.08, 197.00], ["M9", 109.08, 199.00], ["M9", 109.08, 201.00], ["M9", 109.08, 203.00],
    ["M9", 109.08, 205.00], ["M9", 109.08, 207.00], ["M9", 109.08, 243.00], ["M9", 109.08, 245.00], ["M9", 109.08, 247.00], ["M9", 109.08, 249.00],
    ["M9", 109.08, 251.00], ["M9", 109.08, 253.00], ["M9", 109.08, 255.00], ["M9", 109.08, 257.00], ["M9", 109.08, 293.00], ["M9", 109.08, 295.00],
    ["M9", 109.08, 297.00], ["M9", 109.08, 299.00], ["M9", 109.08, 301.00], ["M9", 109.08, 303.00], ["M9", 109.08, 305.00], ["M9", 109.08, 307.00],
    ["M9", 59.08, 193.00], ["M9", 59.08, 195.00], ["M9", 59.08, 197.00], ["M9", 59.08, 199.00], ["M9", 59.08, 201.00], ["M9", 59.08, 203.00],
    ["M9", 59.08, 205.00], ["M9", 59.08, 207.00], ["M9", 59.08, 243.00], ["M9", 59.08, 245.00], ["M9", 59.08, 247.00], ["M9", 59.08, 249.00],
    ["M9", 59.08, 251.00], ["M9", 59.08, 253.00], ["M9", 59.08, 255.00], ["M9", 59.08, 257.00], ["M9", 59.08, 293.00], ["M9", 59.08, 295.00],
    ["M9", 59.08, 297.00], ["M9", 59.08, 299.00], ["M9", 59.08, 301.00], ["M9", 59.08, 303.00], ["M9", 59.08, 305.00], ["M9", 59.08, 307.00],
    ["M9", 9.08, 193.00], ["M9", 9.08, 195.00], ["M9", 9.08, 197.00], ["M9", 9.08, 199.00], ["M9", 9.08, 201.00], ["M9", 9.08, 203.00],
    ["M9", 9.08, 205.00], ["M9", 9.08, 207.00], ["M9", 9.08, 243.00], ["M9", 9.08, 245.00], ["M9", 9.08, 247.00], ["M9", 9.08, 249.00],
    ["M9", 9.08, 251.00], ["M9", 9.08, 253.00], ["M9", 9.08, 255.00], ["M9", 9.08, 257.00], ["M9", 9.08, 293.00], ["M9", 9.08, 295.00],
    ["M9", 9.08, 297.00], ["M9", 9.08, 299.00], ["M9", 9.08, 301.00], ["M9", 9.08, 303.00], ["M9", 9.08, 305.00], ["M9", 9.08, 307.00],
]
sources.VSS = [
    ["M9", 356.08, 18.00], ["M9", 356.08, 20.00], ["M9", 356.08, 22.00], ["M9", 356.08, 24.00], ["M9", 356.08, 26.00], ["M9", 356.08, 28.00],
    ["M9", 356.08, 30.00], ["M9", 356.08, 32.00], ["M9", 356.08, 68.00], ["M9", 356.08, 70.00], ["M9", 356.08, 72.00], ["M9", 356.08, 74.00],
    ["M9", 356.08, 76.00], ["M9", 356.08, 78.00], ["M9", 356.08, 80.00], ["M9", 356.08, 82.00], ["M9", 356.08, 118.00], ["M9", 356.08, 120.00],
    ["M9", 356.08, 122.00], ["M9", 356.08, 124.00], ["M9", 356.08, 126.00], ["M9", 356.08, 128.00], ["M9", 356.08, 130.00], ["M9", 356.08, 132.00],
    ["M9", 356.08, 168.00], ["M9", 356.08, 170.00], ["M9", 356.08, 172.00], ["M9", 356.08, 174.00], ["M9", 356.08, 176.00], ["M9", 356.08, 178.00],
    ["M9", 356.08, 180.00], ["M9", 356.08, 182.00], ["M9", 356.08, 218.00], ["M9", 356.08, 220.00], ["M9", 356.08, 222.00], ["M9", 356.08, 224.00],
    ["M9", 356.08, 226.00], ["M9", 356.08, 228.00], ["M9", 356.08, 230.00], ["M9", 356.08, 232.00], ["M9", 356.08, 268.00], ["M9", 356.08, 270.00],
    ["M9", 356.08, 272.00], ["M9", 356.08, 274.00], ["M9", 356.08, 276.00], ["M9", 356.08, 278.00], ["M9", 356.08, 280.00], ["M9", 356.08, 282.00],
    ["M9", 306.08, 18.00], ["M9", 306.08, 20.00], ["M9", 306.08, 22.00], ["M9", 306.08, 24.00], ["M9", 306.08, 26.00], ["M9", 306.08, 28.00],
    ["M9", 306.08, 30.00], ["M9", 306.08, 32.00], ["M9", 306.08, 68.00], ["M9", 306.08, 70.00], ["M9", 306.08, 72.00], ["M9", 306.08, 74.00],
    ["M9", 306.08, 76.00], ["M9", 306.08, 78.00], ["M9", 306.08, 80.00], ["M9", 306.08, 82.00], ["M9", 306.08, 118.00], ["M9", 306.08, 120.00],
    ["M9", 306.08, 122.00], ["M9", 306.08, 124.00], ["M9", 306.08, 126.00], ["M9", 306.08, 128.00], ["M9", 306.08, 130.00], ["M9", 306.08, 132.00],
    ["M9", 306.08, 168.00], ["M9", 306.08, 170.00], ["M9", 306.08, 172.00], ["M9", 306.08, 174.00], ["M9", 306.08, 176.00], ["M9", 306.08, 178.00],
    ["M9", 306.08, 180.00], ["M9", 306.08, 182.00], ["M9", 306.08, 218.00], ["M9", 306.08, 220.00], ["M9", 306.08, 222.00], ["M9", 306.08, 224.00],
    ["M9", 306.08, 226.00], ["M9", 306.08, 228.00], ["M9", 306.08, 230.00], ["M9", 306.08, 232.00], ["M9", 306.08, 268.00], ["M9", 306.08, 270.00],
    ["M9", 306.08, 272.00], ["M9", 306.08, 274.00], ["M9", 306.08, 276.00], ["M9", 306.08, 278.00], ["M9", 306.08, 280.00], ["M9", 306.08, 282.00],
    ["M9", 256.08, 18.00], ["M9", 256.08, 20.00], ["M9", 256.08, 22.00], ["M9", 256.08, 24.00], ["M9", 256.08, 26.00], ["M9", 256.08, 28.00],
    ["M9", 256.08, 30.00], ["M9", 256.08, 32.00], ["M9", 256.08, 68.00], ["M9", 256.08, 70.00], ["M9", 256.08, 72.00], ["M9", 256.08, 74.00],
    ["M9", 256.08, 76.00], ["M9", 256.08, 78.00], ["M9", 256.08, 80.00], ["M9", 256.08, 82.00], ["M9", 256.08, 118.00], ["M9", 256.08, 120.00],
    ["M9", 256.08, 122.00], ["M9", 256.08, 124.00], ["M9", 256.08, 126.00], ["M9", 256.08, 128.00], ["M9", 256.08, 130.00], ["M9", 256.08, 132.00],
    ["M9", 256.08, 168.00], ["M9", 256.08, 170.00], ["M9", 256.08, 172.00], ["M9", 256.08, 174.00], ["M9", 256.08, 176.00], ["M9", 256.08, 178.00],
    ["M9", 256.08, 180.00], ["M9", 256.08, 182.00], ["M9", 256.08, 218.00], ["M9", 256.08, 220.00], ["M9", 256.08, 222.00], ["M9", 256.08, 224.00],
    ["M9", 256.08, 226.00], ["M9", 256.08, 228.00], ["M9", 256.08, 230.00], ["M9", 256.08, 232.00], ["M9", 256.08, 268.00], ["M9", 256.08, 270.00],
    ["M9", 256.08, 272.00], ["M9", 256.08, 274.00], ["M9", 256.08, 276.00], ["M9", 256.08, 278.00], ["M9", 256.08, 280.00], ["M9", 256.08, 282.00],
    ["M9", 206.08, 18.00], ["M9", 206.08, 20.00], ["M9", 206.08, 22.00], ["M9", 206.08, 24.00], ["M9", 206.08, 26.00], ["M9", 206.08, 28.00],
    ["M9", 206.08, 30.00], ["M9", 206.08, 32.00], ["M9", 206.08, 68.00], ["M9", 206.08, 70.00], ["M9", 206.08, 72.00], ["M9", 206.08, 74.00],
    ["M9", 206.08, 76.00], ["M9", 206.08, 78.00], ["M9", 206.08, 80.00], ["M9", 206.08, 82.00], ["M9", 206.08, 118.00], ["M9", 206.08, 120.00],
    ["M9", 206.08, 122.00], ["M9", 206.08, 124.00], ["M9", 206.08, 126.00], ["M9", 206.08, 128.00], ["M9", 206.08, 130.00], ["M9", 206.08, 132.00],
    ["M9", 206.08, 168.00], ["M9", 206.08, 170.00], ["M9", 206.08, 172.00], ["M9", 206.08, 174.00], ["M9", 206.08, 176.00], ["M9", 206.08, 178.00],
    ["M9", 206.08, 180.00], ["M9", 206.08, 182.00], ["M9", 206.08, 218.00], ["M9", 206.08, 220.00], ["M9", 206.08, 222.00], ["M9", 206.08, 224.00],
    ["M9", 206.08, 226.00], ["M9", 206.08, 228.00], ["M9", 206.08, 230.00], ["M9", 206.08, 232.00], ["M9", 206.08, 268.00], ["M9", 206.08, 270.00],
    ["M9", 206.08, 272.00], ["M9", 206.08, 274.00], ["M9", 206.08, 276.00], ["M9", 206.08, 278.00], ["M9", 206.08, 280.00], ["M9", 206.08, 282.00],
    ["M9", 156.08, 168.00], ["M9", 156.08, 170.00], ["M9", 156.08, 172.00], ["M9", 156.08, 174.00], ["M9", 156.08, 176.00], ["M9", 156.08, 178.00],
    ["M9", 156.08, 180.00], ["M9", 156.08, 182.00], ["M9", 156.08, 218.00], ["M9", 156.08, 220.00], ["M9", 156.08, 222.00], ["M9", 156.08, 224.00],
    ["M9", 156.08, 226.00], ["M9", 156.08, 228.00], ["M9", 156.08, 230.00], ["M9", 156.08, 232.00], ["M9", 156.08, 268.00], ["M9", 156.08, 270.00],
    ["M9", 156.08, 272.00], ["M9", 156.08, 274.00], ["M9", 156.08, 276.00], ["M9", 156.08, 278.00], ["M9", 156.08, 280.00], ["M9", 156.08, 282.00],
    ["M9", 106.08, 168.00], ["M9", 106.08, 170.00], ["M9", 106.08, 172.00], ["M9", 106.08, 174.00], ["M9", 106.08, 176.00], ["M9", 106.08, 178.00],
    ["M9", 106.08, 180.00], ["M9", 106.08, 182.00], ["M9", 106.08, 218.00], ["M9", 106.08, 220.00], ["M9", 106.08, 222.00], ["M9", 106.08, 224.00],
    ["M9", 106.08, 226.00], ["M9", 106.08, 228.00], ["M9", 106.08, 230.00], ["M9", 106.08, 232.00], ["M9", 106.08, 268.00], ["M9", 106.08, 270.00],
    ["M9", 106.08, 272.00], ["M9", 106.08, 274.00], ["M9", 106.08, 276.00], ["M9", 106.08, 278.00], ["M9", 106.08, 280.00], ["M9", 106.08, 282.00],
    ["M9", 56.08, 168.00], ["M9", 56.08, 170.00], ["M9", 56.08, 172.00], ["M9", 56.08, 174.00], ["M9", 56.08, 176.00], ["M9", 56.08, 178.00],
    ["M9", 56.08, 180.00], ["M9", 56.08, 182.00], ["M9", 56.08, 218.00], ["M9", 56.08, 220.00], ["M9", 56.08, 222.00], ["M9", 56.08, 224.00],
    ["M9", 56.08, 226.00], ["M9", 56.08, 228.00], ["M9", 56.08, 230.00], ["M9", 56.08, 232.00], ["M9", 56.08, 268.00], ["M9", 56.08, 270.00],
    ["M9", 56.08, 272.00], ["M9", 56.08, 274.00], ["M9", 56.08, 276.00], ["M9", 56.08, 278.00], ["M9", 56.08, 280.00], ["M9", 56.08, 282.00],
    ["M9", 6.08, 168.00], ["M9", 6.08, 170.00], ["M9", 6.08, 172.00], ["M9", 6.08, 174.00], ["M9", 6.08, 176.00], ["M9", 6.08, 178.00],
    ["M9", 6.08, 180.00], ["M9", 6.08, 182.00], ["M9", 6.08, 218.00], ["M9", 6.08, 220.00], ["M9", 6.08, 222.00], ["M9", 6.08, 224.00],
    ["M9", 6.08, 226.00], ["M9", 6.08, 228.00], ["M9", 6.08, 230.00], ["M9", 6.08, 232.00], ["M9", 6.08, 268.00], ["M9", 6.08, 270.00],
    ["M9", 6.08, 272.00], ["M9", 6.08, 274.00], ["M9", 6.08, 276.00], ["M9", 6.08, 278.00], ["M9", 6.08, 280.00], ["M9", 6.08, 282.00],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "link_port"
lef = "$partition_views/link_port.lef"
gds = "build/link_port/final/link_port.gds"
lib = { slow = "$partition_views/link_port_slow.lib", typical = "$partition_views/link_port_typical.lib", fast = "$partition_views/link_port_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register is at most 16 bits wide, so the upper write data bits and their strobes have no effect"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n0", "tx_rst_n1", "tx_rst_n2", "tx_rst_n3"]
to = ["u_link*.core_rst_n", "u_link*.rx_rst_n", "u_link*.tx_rst_n"]
reason = "raw resets passed into each link partition, whose own reset synchronizers release them in every domain; that partition's sign-off checks its synchronizers"

[[crossing]]
scheme = "other"
from = ["link_enable_core"]
to = ["u_link*.cfg_link_enable"]
reason = "the retimed link enable reaches, inside each link partition, only the reset synchronizers of both sides of its FIFOs, which that partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n0", "tx_rst_n1", "tx_rst_n2", "tx_rst_n3"]
reason = "raw resets from outside, asserted at any time and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held at 0 in functional mode and at 1 in shift mode, and changed only while the clocks are stopped"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their clock is low, one where a chain leaves a clock region; they drive only scan inputs of flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chained by place after the first global placement and ordered along the clock tree with lockup latches after the tree is built"

# scan ports take a fifth of their chain's clock in both modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 20.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = ["link*_rx_*"]
modes = ["shift"]
input_ns = [0.060, 0.575]

[[timing.port]]
name = ["link*_tx_*"]
modes = ["shift"]
output_ns = [-0.040, 0.510]

[[timing.port]]
name = ["host*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[fault]]
patch = "tests/faults/starved_grant.patch"
fails = "bench:run/test=host_rules,busy_output,busy_output_quiet,saturated_output"

[[fault]]
patch = "tests/faults/gate_ignores_parked.patch"
fails = "bench:run/test=region_stop,*"

[[fault]]
patch = "tests/faults/park_after_one_edge.patch"
fails = "bench:run/test=region_stop,*"
