# views for chip integration, from the signed-off layouts and the reports that make signoff leaves
# in the build folder; nothing here builds a layout, so a hand-off never starts the flow
handoff_DIR := $(BUILD)/handoff
handoff_WORK := $(handoff_DIR)/work
handoff_PARTITION := $(handoff_DIR)/link_port
handoff_TOP := $(handoff_DIR)/cardston_nic
handoff_CORNERS := slow typical fast
handoff_MODES := func shift
handoff_SIGNOFF := $(BUILD)/signoff
handoff_MACROS := fakeram_256x128 fakeregfile_128x64
handoff_SESSION = THREADS=1 DESIGN=$(1)

# each corner's cell and macro views, and the partition's at the top
handoff_kit_liberty = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(if $(filter typical,$(1)),$(TYPICAL_LIBERTY),$(FAST_LIBERTY))) \
  $(call macro_liberty,$(handoff_MACROS))
handoff_top_liberty = $(call handoff_kit_liberty,$(1)) $(handoff_PARTITION)/link_port_$(1).lib

# the record of each file for the manifest: the command that made it, the commit it was made at, and
# what it was made from
# $(1) the file, $(2) the command, $(3) the sources
handoff_record = mkdir -p $(handoff_WORK)/records; \
  printf '%s\t%s\t%s\t%s\n' '$(patsubst $(handoff_DIR)/%,%,$(1))' '$(2)' "$$(git describe --always --dirty --abbrev=12)" '$(3)' \
  > $(handoff_WORK)/records/$(subst /,.,$(patsubst $(handoff_DIR)/%,%,$(1)))

# a key changes only when the content of its inputs does; the inputs are never made from here
# $(1) the key, $(2) the inputs
define handoff_key
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { echo "an input of the hand-off is missing: run make signoff first"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# inputs of each level and of the reports
handoff_PARTITION_DATABASE := $(BUILD)/link_port/final/link_port.odb $(BUILD)/link_port/final/link_port.def
handoff_PARTITION_ABSTRACT := $(addprefix $(BUILD)/link_port/abstract/,link_port.lef $(foreach corner,$(handoff_CORNERS),link_port_$(corner).lib))
handoff_TOP_DATABASE := $(BUILD)/cardston_nic/final/cardston_nic.odb
handoff_TOP_DEF := $(BUILD)/cardston_nic/final/cardston_nic.def
handoff_TOP_GDS := $(BUILD)/cardston_nic/final/cardston_nic.gds
handoff_parasitics = $(foreach corner,SS TT FF,$(handoff_SIGNOFF)/$(1)/parasitics/$(corner).spef)
handoff_CHAINS := $(BUILD)/scripts/scan/cardston_nic.chains $(BUILD)/scripts/scan/link_port.chains
handoff_TRUNK := $(BUILD)/scripts/trunk/trunk_report.txt
handoff_SCRIPTS_KEYS := $(foreach level,link_port cardston_nic,$(BUILD)/scripts/views/$(level)/key)
handoff_REPORTS := $(foreach level,link_port cardston_nic,$(handoff_SIGNOFF)/$(level)/report.json)
$(eval $(call handoff_key,$(handoff_WORK)/link_port.key,$(handoff_PARTITION_DATABASE) $(handoff_PARTITION_ABSTRACT) $(call handoff_parasitics,link_port)))
$(eval $(call handoff_key,$(handoff_WORK)/cardston_nic.key,$(handoff_TOP_DATABASE) $(handoff_TOP_DEF) $(handoff_TOP_GDS) $(call handoff_parasitics,cardston_nic) signoff/cardston_nic.toml))
$(eval $(call handoff_key,$(handoff_WORK)/reports.key,$(handoff_CHAINS) $(handoff_TRUNK) $(handoff_SCRIPTS_KEYS) $(handoff_REPORTS)))

# the partition's abstract as the top's layout used it
$(addprefix $(handoff_PARTITION)/,link_port.lef $(foreach corner,$(handoff_CORNERS),link_port_$(corner).lib)): $(handoff_WORK)/link_port.key
	@mkdir -p $(@D)
	@cp $(BUILD)/link_port/abstract/$(@F) $@
	@$(call handoff_record,$@,make link_port-abstract (flow/common/abstract.tcl, one corner a session),$(BUILD)/link_port/final/link_port.odb)

# parasitics as sign-off extracted and timed them; its three corners share one rule set, so their files
# must be equal, and one file serves them all
# $(1) the level, $(2) the key
define handoff_parasitics_rule
$(handoff_DIR)/$(1)/$(1).spef: $(2)
	@mkdir -p $$(@D)
	@cmp -s $(handoff_SIGNOFF)/$(1)/parasitics/SS.spef $(handoff_SIGNOFF)/$(1)/parasitics/TT.spef && \
	  cmp -s $(handoff_SIGNOFF)/$(1)/parasitics/SS.spef $(handoff_SIGNOFF)/$(1)/parasitics/FF.spef || \
	  { echo "$(1): sign-off's parasitics differ between corners, so one file cannot stand for all three"; exit 1; }
	@cp $(handoff_SIGNOFF)/$(1)/parasitics/SS.spef $$@
	@$$(call handoff_record,$$@,signoff run signoff/$(1).toml (parasitics check),$(handoff_SIGNOFF)/$(1)/parasitics/SS.spef TT.spef FF.spef)

# netlist without taps, fill and decaps
$(handoff_DIR)/$(1)/$(1).v: $(2) flow/handoff/netlist.tcl
	@mkdir -p $$(@D) $(handoff_WORK)
	@$(call handoff_SESSION,$(1)) DATABASE=$(BUILD)/$(1)/final/$(1).odb OUTPUT=$$@ \
	  $(LAYOUT) flow/handoff/netlist.tcl > $(handoff_WORK)/$(1)_netlist.log 2>&1 || { tail -20 $(handoff_WORK)/$(1)_netlist.log; exit 1; }
	@$$(call handoff_record,$$@,$(LAYOUT) flow/handoff/netlist.tcl,$(BUILD)/$(1)/final/$(1).odb)

# each mode's constraints in plain SDC, from the routed layout at all three corners; openroad reads the
# layout's DEF, so the port budget procedures pick their reference registers as in sign-off's sessions
$(handoff_DIR)/$(1)/$(1)_%.sdc: $(2) $(handoff_DIR)/$(1)/$(1).spef constraints/$(1)_%.sdc flow/handoff/constraints.tcl $(3)
	@LEFS="$(5)" DEF=$(BUILD)/$(1)/final/$(1).def SPEF=$(handoff_DIR)/$(1)/$(1).spef DESIGN=$(1) \
	  SDC=constraints/$(1)_$$*.sdc MODE=$$* OUTPUT=$$@ LIBERTY_SLOW="$(call $(4),slow)" \
	  LIBERTY_TYPICAL="$(call $(4),typical)" LIBERTY_FAST="$(call $(4),fast)" \
	  openroad -no_init -no_splash -exit flow/handoff/constraints.tcl > $(handoff_WORK)/$(1)_$$*_sdc.log 2>&1 || \
	  { tail -20 $(handoff_WORK)/$(1)_$$*_sdc.log; exit 1; }
	@$$(call handoff_record,$$@,openroad flow/handoff/constraints.tcl (MODE=$$*),$(BUILD)/$(1)/final/$(1).def constraints/$(1)_$$*.sdc $(1).spef)
endef
handoff_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(handoff_MACROS))
$(eval $(call handoff_parasitics_rule,link_port,$(handoff_WORK)/link_port.key,,handoff_kit_liberty,$(handoff_LEFS)))
$(eval $(call handoff_parasitics_rule,cardston_nic,$(handoff_WORK)/cardston_nic.key,$(handoff_PARTITION)/link_port.lef \
  $(foreach corner,$(handoff_CORNERS),$(handoff_PARTITION)/link_port_$(corner).lib),handoff_top_liberty,$(handoff_LEFS) $(handoff_PARTITION)/link_port.lef))

# the top: gds with the partitions merged in, abstract with supply pins at the bump sites, and a
# timing model at each corner, one corner a session
$(handoff_TOP)/cardston_nic.gds: $(handoff_WORK)/cardston_nic.key
	@mkdir -p $(@D)
	@cp $(handoff_TOP_GDS) $@
	@$(call handoff_record,$@,make cardston_nic-final (flow/cardston_nic/stream.py),$(BUILD)/cardston_nic/final/cardston_nic.def $(BUILD)/link_port/final/link_port.gds)

$(handoff_TOP)/cardston_nic.lef: $(handoff_WORK)/cardston_nic.key flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(handoff_WORK)
	@$(call handoff_SESSION,cardston_nic) DATABASE=$(handoff_TOP_DATABASE) SITES=signoff/cardston_nic.toml OUTPUT=$@ \
	  $(LAYOUT) flow/handoff/abstract.tcl > $(handoff_WORK)/cardston_nic_lef.log 2>&1 || { tail -20 $(handoff_WORK)/cardston_nic_lef.log; exit 1; }
	@$(call handoff_record,$@,$(LAYOUT) flow/handoff/abstract.tcl,$(handoff_TOP_DATABASE) signoff/cardston_nic.toml)

$(handoff_TOP)/cardston_nic_%.lib: $(handoff_WORK)/cardston_nic.key $(handoff_TOP)/cardston_nic.spef $(handoff_PARTITION)/link_port_%.lib \
  constraints/cardston_nic_func.sdc flow/handoff/timing_model.tcl
	@mkdir -p $(handoff_WORK)
	@$(call handoff_SESSION,cardston_nic) DATABASE=$(handoff_TOP_DATABASE) SPEF=$(handoff_TOP)/cardston_nic.spef CORNER=$* \
	  CORNER_LIBERTY="$(call handoff_top_liberty,$*)" SDC=constraints/cardston_nic_func.sdc WORK=$(handoff_WORK) OUTPUT=$@ \
	  $(LAYOUT) flow/handoff/timing_model.tcl > $(handoff_WORK)/cardston_nic_$*_lib.log 2>&1 || { tail -20 $(handoff_WORK)/cardston_nic_$*_lib.log; exit 1; }
	@$(call handoff_record,$@,$(LAYOUT) flow/handoff/timing_model.tcl (CORNER=$*),$(handoff_TOP_DATABASE) constraints/cardston_nic_func.sdc cardston_nic.spef)

# reports of the release run: the trunk report, the scan chains, static IR drop and power; the project's
# checks name the database they read in their key, which must be the final layout of each level
handoff_same_layout = for level in link_port cardston_nic; do \
  grep -q "^$$(sha256sum $(BUILD)/$$level/final/$$level.odb | cut -d' ' -f1) " $(BUILD)/scripts/views/$$level/key || \
  { echo "the project's checks in $(BUILD)/scripts did not read the final layout of $$level"; exit 1; }; done

$(handoff_TOP)/trunk_report.txt: $(handoff_WORK)/reports.key
	@mkdir -p $(@D)
	@$(handoff_same_layout)
	@cp $(handoff_TRUNK) $@
	@$(call handoff_record,$@,make scripts-trunk-report (scripts/trunk_report.tcl),$(handoff_TRUNK))

$(handoff_TOP)/scan_chains.txt $(handoff_PARTITION)/scan_chains.txt &: $(handoff_WORK)/reports.key flow/handoff/chains.py
	@mkdir -p $(handoff_TOP) $(handoff_PARTITION)
	@$(handoff_same_layout)
	@$(PYTHON) flow/handoff/chains.py $(handoff_CHAINS) $(handoff_TOP)/scan_chains.txt $(handoff_PARTITION)/scan_chains.txt
	@$(call handoff_record,$(handoff_TOP)/scan_chains.txt,$(PYTHON) flow/handoff/chains.py,$(handoff_CHAINS))
	@$(call handoff_record,$(handoff_PARTITION)/scan_chains.txt,$(PYTHON) flow/handoff/chains.py,$(handoff_CHAINS))

$(handoff_DIR)/power.txt: $(handoff_WORK)/reports.key flow/handoff/figures.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff/figures.py $@ $(handoff_REPORTS)
	@$(call handoff_record,$@,$(PYTHON) flow/handoff/figures.py,$(handoff_REPORTS))

handoff_PARTITION_VIEWS := $(addprefix $(handoff_PARTITION)/,link_port.lef $(foreach corner,$(handoff_CORNERS),link_port_$(corner).lib) \
  link_port.v link_port.spef $(foreach mode,$(handoff_MODES),link_port_$(mode).sdc) scan_chains.txt)
handoff_TOP_VIEWS := $(addprefix $(handoff_TOP)/,cardston_nic.gds cardston_nic.lef $(foreach corner,$(handoff_CORNERS),cardston_nic_$(corner).lib) \
  cardston_nic.v cardston_nic.spef $(foreach mode,$(handoff_MODES),cardston_nic_$(mode).sdc) trunk_report.txt scan_chains.txt)
handoff_VIEWS := $(handoff_PARTITION_VIEWS) $(handoff_TOP_VIEWS) $(handoff_DIR)/power.txt

# every view read back with the open tools of an integrator: LEF and netlist into openroad, and Liberty,
# netlist, parasitics and constraints into sta, a session for each mode and corner; a session records its
# exit status, and one that leaves no rows or status has failed
handoff_READ_BACK_DIR := $(handoff_WORK)/read_back

# $(1) the level, $(2) the LEFs of the cells and blocks inside, $(3) the liberty function
define handoff_layout_read_back
$(handoff_READ_BACK_DIR)/$(1).layout.txt: $(handoff_DIR)/$(1)/$(1).lef $(handoff_DIR)/$(1)/$(1).v $(2) scripts/read_back_layout.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.txt=.status)
	@LEFS="$(2)" LIBERTY="$$(call $(3),slow)" VIEW_LEF=$(handoff_DIR)/$(1)/$(1).lef NETLIST=$(handoff_DIR)/$(1)/$(1).v \
	  TOP=$(1) LABEL="$(1) LEF, netlist" REPORT=$$@ \
	  openroad -no_init -no_splash -exit scripts/read_back_layout.tcl > $$(@:.txt=.log) 2>&1 && status=0 || status=$$$$?; \
	  echo $$$$status > $$(@:.txt=.status)
endef

# $(1) the level, $(2) the mode, $(3) the corner, $(4) the liberty function
define handoff_timing_read_back
$(handoff_READ_BACK_DIR)/$(1).$(2).$(3).txt: $(handoff_DIR)/$(1)/$(1).v $(handoff_DIR)/$(1)/$(1).spef $(handoff_DIR)/$(1)/$(1)_$(2).sdc \
  $(handoff_DIR)/$(1)/$(1)_$(3).lib scripts/read_back_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@:.txt=.status)
	@LIBERTY="$$(call $(4),$(3))" NETLIST=$(handoff_DIR)/$(1)/$(1).v TOP=$(1) SPEF=$(handoff_DIR)/$(1)/$(1).spef \
	  SDC=$(handoff_DIR)/$(1)/$(1)_$(2).sdc VIEW_LIBERTY=$(handoff_DIR)/$(1)/$(1)_$(3).lib LABEL="$(1) $(2) $(3)" REPORT=$$@ \
	  sta -no_init -exit scripts/read_back_timing.tcl > $$(@:.txt=.log) 2>&1 && status=0 || status=$$$$?; \
	  echo $$$$status > $$(@:.txt=.status)
endef

$(eval $(call handoff_layout_read_back,link_port,$(handoff_LEFS),handoff_kit_liberty))
$(eval $(call handoff_layout_read_back,cardston_nic,$(handoff_LEFS) $(handoff_PARTITION)/link_port.lef,handoff_top_liberty))
$(foreach mode,$(handoff_MODES),$(foreach corner,$(handoff_CORNERS), \
  $(eval $(call handoff_timing_read_back,link_port,$(mode),$(corner),handoff_kit_liberty)) \
  $(eval $(call handoff_timing_read_back,cardston_nic,$(mode),$(corner),handoff_top_liberty))))

# the top's GDS into KLayout: its outline against the abstract, and the partitions' cells
$(handoff_READ_BACK_DIR)/cardston_nic.gds.txt: $(handoff_TOP)/cardston_nic.gds $(handoff_TOP)/cardston_nic.lef \
  $(handoff_PARTITION)/link_port.lef scripts/read_back_gds.py
	@mkdir -p $(@D)
	@rm -f $@ $(@:.txt=.status)
	@klayout -zz -r scripts/read_back_gds.py -rd gds=$(handoff_TOP)/cardston_nic.gds -rd top=cardston_nic \
	  -rd lef=$(handoff_TOP)/cardston_nic.lef -rd blocks=$(handoff_PARTITION)/link_port.lef -rd label="cardston_nic GDS" \
	  -rd report=$@ > $(@:.txt=.log) 2>&1 && status=0 || status=$$?; echo $$status > $(@:.txt=.status)

handoff_SESSIONS := cardston_nic.gds $(foreach level,link_port cardston_nic,$(level).layout \
  $(foreach mode,$(handoff_MODES),$(foreach corner,$(handoff_CORNERS),$(level).$(mode).$(corner))))

# the sessions' rows in one report; any failed row or session fails the hand-off
handoff_READ_BACK := $(handoff_DIR)/read_back.txt
.PHONY: handoff-read-back
handoff-read-back: $(foreach session,$(handoff_SESSIONS),$(handoff_READ_BACK_DIR)/$(session).txt)
	@{ printf "%-34s %-44s %-44s %s\n" views check measured verdict; \
	for session in $(handoff_SESSIONS); do \
	  rows=$(handoff_READ_BACK_DIR)/$$session.txt; status=$$(cat $(handoff_READ_BACK_DIR)/$$session.status 2>/dev/null || echo none); \
	  if [ -s $$rows ]; then cat $$rows; fi; \
	  if [ ! -s $$rows ] || [ "$$status" != 0 ]; then \
	    printf "%-34s %-44s %-44s %s\n" $$session "session" "exit status $$status, see $$session.log" FAIL; fi; \
	done; } > $(handoff_READ_BACK); \
	cat $(handoff_READ_BACK); \
	$(call handoff_record,$(handoff_READ_BACK),make handoff-read-back (scripts/read_back_*),the views above); \
	rows=$$(grep -c " pass$$" $(handoff_READ_BACK) || true); fails=$$(grep -c " FAIL$$" $(handoff_READ_BACK) || true); \
	echo "read back: $$rows checks passed, $$fails failed"; test $$fails -eq 0

# the list of files with the command and commit that made them, and the read-back's verdict
.PHONY: handoff-manifest
handoff-manifest: $(handoff_VIEWS) flow/handoff/manifest.py
	@$(PYTHON) flow/handoff/manifest.py $(handoff_DIR) $(handoff_SIGNOFF) $(BUILD) $(handoff_READ_BACK)

# every view, the read-back and the manifest, sessions side by side on $(THREADS) cores; the manifest is
# written even when the read-back fails, and says so
.PHONY: handoff handoff-views
handoff-views: $(handoff_VIEWS)
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(THREADS) handoff-views; \
	$(MAKE) --no-print-directory -j $(THREADS) handoff-read-back && status=0 || status=$$?; \
	$(MAKE) --no-print-directory handoff-manifest; \
	echo "hand-off in $(handoff_DIR): $$(( $$(date +%s) - start )) s"; exit $$status

# the read-back on a small block, once with views that fit and once with a LEF, parasitics, constraints,
# timing view and GDS that each disagree with the netlist or the abstract; the second must fail on each
handoff_CASE := tests/cases/read_back
handoff_CASE_LIBERTY := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
handoff_CASE_LEFS := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
.PHONY: handoff-test
handoff-test:
	@rm -rf $(handoff_WORK)/test; mkdir -p $(handoff_WORK)/test
	@for case in small bad; do \
	  LEFS="$(handoff_CASE_LEFS)" LIBERTY="$(handoff_CASE_LIBERTY)" VIEW_LEF=$(handoff_CASE)/$$case.lef NETLIST=$(handoff_CASE)/small.v \
	    TOP=small LABEL=$$case REPORT=$(handoff_WORK)/test/$$case.txt \
	    openroad -no_init -no_splash -exit scripts/read_back_layout.tcl > $(handoff_WORK)/test/$$case.layout.log 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.layout.status; \
	  LIBERTY="$(handoff_CASE_LIBERTY)" NETLIST=$(handoff_CASE)/small.v TOP=small SPEF=$(handoff_CASE)/$$case.spef \
	    SDC=$(handoff_CASE)/$$case.sdc VIEW_LIBERTY=$(handoff_CASE)/$$case.lib LABEL=$$case REPORT=$(handoff_WORK)/test/$$case.txt \
	    sta -no_init -exit scripts/read_back_timing.tcl > $(handoff_WORK)/test/$$case.timing.log 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.timing.status; done
	@klayout -zz -r $(handoff_CASE)/layouts.py -rd out=$(handoff_WORK)/test
	@for case in small bad; do \
	  klayout -zz -r scripts/read_back_gds.py -rd gds=$(handoff_WORK)/test/$$case.gds -rd top=small -rd lef=$(handoff_CASE)/small.lef \
	    -rd blocks=$(handoff_CASE)/tiny.lef -rd label=$$case -rd report=$(handoff_WORK)/test/$$case.txt \
	    > $(handoff_WORK)/test/$$case.gds.log 2>&1 && status=0 || status=$$?; echo $$status > $(handoff_WORK)/test/$$case.gds.status; done
	@grep -q FAIL $(handoff_WORK)/test/small.txt && { cat $(handoff_WORK)/test/small.txt; echo "the views that fit did not pass"; exit 1; } || true
	@test "$$(cat $(handoff_WORK)/test/small.*.status | tr -d '\n')" = 000
	@test "$$(cat $(handoff_WORK)/test/bad.*.status | tr -d '\n')" = 111
	@for check in "LEF pins against netlist ports" "pin directions" "parasitics read" "every loaded net annotated" \
	  "constraints read" "block timing view ports" "clock ports of view and constraints" "outline against the LEF" \
	  "drawn shapes outside the outline" "block tiny"; do \
	  grep -E "^bad +$$check .* FAIL$$" $(handoff_WORK)/test/bad.txt || { echo "the bad views passed: $$check"; exit 1; }; done
	@echo "the read-back passes the views that fit and fails each bad one, as it must"

scripts-test: handoff-test
