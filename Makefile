# ==============================================================================
# Makefile  Jabiru-SCS implementation flow
# ==============================================================================

PROJECT   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VARIANT   ?= base
NUM_CORES ?= 8

WORK      := $(PROJECT)/build/flow
RESULTS   := $(WORK)/results/ihp-sg13g2/scs_chip/$(VARIANT)
STAMPS    := $(WORK)/stamps/$(VARIANT)
CONFIG    := $(PROJECT)/flow/config.mk

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

# Metal fill rules denser than the platform's on Metal1 and Metal2, with
# shorter bars and less space to the cells, for the kit's density bars. The
# platform sets FILL_CONFIG after the design's settings, so they are given
# on the command line.
FILL_RULES = $(PROJECT)/flow/fill.json

# Every flow step runs in this environment and no other, so that no variable
# of the caller's reaches a stage: the tools from PATH, the flow and the kit,
# a home folder of the build's own and fixed locale, terminal and temporary
# folder (ABC stalls without a terminal type). Settings on make's command
# line reach the flow only where this Makefile passes them on by name.
FLOW_ENV_VARS = PATH=$(PATH) PYENV_ROOT=$(PYENV_ROOT) FLOW_HOME=$(FLOW_HOME) \
                PDK_ROOT=$(PDK_ROOT) PYTHON_EXE=$(PYTHON_EXE) HOME=$(WORK)/home \
                TMPDIR=/tmp TERM=xterm LANG=C.UTF-8 QT_QPA_PLATFORM=offscreen
FLOW_ENV = mkdir -p $(WORK)/home && env -i $(FLOW_ENV_VARS)

ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
       NUM_CORES=$(NUM_CORES) FILL_CONFIG=$(FILL_RULES)

.PHONY: all synth floorplan place cts groute route final place-guard ci-flow check-floorplan clean FORCE
all: place

# ==============================================================================
# Stages
# ==============================================================================

# A stage runs again only when something that changes its result changes:
# its stamp holds a hash of the stamp before it, its own files, its sections
# of config.mk, the flow targets it runs, the thread count, the environment
# of the flow steps, the variables given on the command line, and the
# tools, flow scripts and kit files (scripts/flow_key.sh). File dates play no
# part, so a fresh checkout reuses the databases under build/. The thread
# count changes the placer's and router's results, so every result of a
# release comes from one count, the default below.
FLOW_KEY = { echo 'threads $(NUM_CORES)'; echo '$(FLOW_ENV_VARS)'; echo '$(MAKEOVERRIDES)'; \
             $(FLOW_ENV) $(PROJECT)/scripts/flow_key.sh; }

# Settings of config.mk under one ruled title (underscores for spaces),
# comments and blank lines left out
config-section = awk -v want='$(subst _, ,$(1))' \
  '{ if ($$0 ~ /^\# =+$$/ && before ~ /^\# =+$$/) section = substr(last, 3); \
     before = last; last = $$0 } section == want && !/^[ \t]*(\#|$$)/' $(CONFIG)

# $(1) stage, $(2) stage before it, $(3) input files (a shell word list),
# $(4) config.mk sections, $(5) database it writes, $(6) ORFS targets.
# 'make key-STAGE' prints the key that the stage would be run or kept by.
define stage
stage-key-$(1) = { $(if $(2),cat $(STAMPS)/$(2);) \
                   for file in $(3); do echo "$$$$file"; cat "$$$$file"; done; \
                   $$(foreach section,$(4),$$(call config-section,$$(section));) \
                   echo '$(6)'; $$(FLOW_KEY); }

.PHONY: key-$(1)
key-$(1):
	@$$(stage-key-$(1)) | sha1sum | cut -d' ' -f1

$(STAMPS)/$(1): $(if $(2),$(STAMPS)/$(2)) FORCE
	@mkdir -p $(STAMPS)
	@$$(stage-key-$(1)) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $(RESULTS)/$(5) ]; then \
	   rm $$@.new; echo "$(1): inputs unchanged, $(5) kept"; \
	 else \
	   rm -f $$@; \
	   $(ORFS) $(6); \
	   mv $$@.new $$@; \
	 fi
endef

# Sources as the flow resolves them, and every file beside the SDC
SYNTH_FILES     = $$$$($(ORFS) -s print-VERILOG_FILES print-SDC_FILE | cut -d' ' -f2-) \
                  $(sort $(wildcard $(PROJECT)/flow/sdc/*))
FLOORPLAN_FILES = $(addprefix $(PROJECT)/flow/tcl/,setup.tcl tracks.tcl routing.tcl floorplan.tcl scan.tcl rc.tcl)

$(eval $(call stage,synth,,$(SYNTH_FILES),Design_and_kit Synthesis,1_synth.odb,\
  do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_FILES),Design_and_kit Floorplan,2_3_floorplan_tapcell.odb,\
  do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell))
$(eval $(call stage,pdn,floorplan,$(PROJECT)/flow/tcl/pdn.tcl,Power_grid,2_floorplan.odb,\
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,global_place,pdn,$(addprefix $(PROJECT)/flow/tcl/,place_setup.tcl scan_stitch.tcl),Placement,3_3_place_gp.odb,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,place,global_place,$(PROJECT)/flow/tcl/supply.tcl,Placement,3_place.odb,\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,place,$(addprefix $(PROJECT)/flow/tcl/,clock_prepare.tcl clock_resize.tcl clock_balance.tcl clock_finish.tcl),Clock_tree,4_cts.odb,\
  do-4_1_cts do-4_cts))
$(eval $(call stage,groute,cts,$(addprefix $(PROJECT)/flow/tcl/,groute_setup.tcl route_setup.tcl antennas.tcl),Global_route,5_1_grt.odb,\
  do-5_1_grt))
$(eval $(call stage,route,groute,,Detailed_route,5_route.odb,\
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,final,route,$(PROJECT)/flow/tcl/final_names.tcl $(PROJECT)/flow/fill.json,Final,6_final.odb,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Engineering change on the routed database, in a variant of its own: timing
# and electrical repair on extracted parasitics in rounds, then the result
# port's hold with the fast corner alone, then the platform's filler, metal
# fill, final report and GDS. The rounds and the port session are stages of
# their own, so that a change to the port session reruns only it and what
# follows. Between the rounds and the port session, the buffers of the last
# round that drive more than their limit on extracted wires get more drive
# (eco_capacitance.tcl). The ECO starts from the base variant's routed
# database; the base variant's own fill, report and GDS (target final) are
# not on its way.
ECO_WORK    := $(WORK)/results/ihp-sg13g2/scs_chip/eco
ECO_ROUNDS_STAMP := $(WORK)/stamps/eco/rounds
ECO_STAMP   := $(WORK)/stamps/eco/eco
ECO_ROUND_FILES := $(addprefix $(PROJECT)/flow/tcl/,eco_extract.tcl eco.tcl eco_route.tcl \
                     final_names.tcl route_setup.tcl rc.tcl clock_resize.tcl) \
                   $(PROJECT)/flow/sdc/scs_chip.sdc
ECO_PORT_FILES  := $(addprefix $(PROJECT)/flow/tcl/,eco_extract.tcl eco_load.tcl eco_capacitance.tcl eco_port_hold.tcl \
                     eco_port_trim.tcl eco_route.tcl \
                     final_names.tcl route_setup.tcl rc.tcl) \
                   $(PROJECT)/flow/sdc/scs_chip.sdc $(FILL_RULES)
# Each round extracts the routed database afresh and repairs it, so that the
# cells that one round adds are sized on their own extracted wires in the next.
# Two rounds of eco_closure left one capacitance miss (318.3 fF against
# 300 fF at a register output), which a third round of the same script did
# not repair. The rounds now buffer such drivers, and a third round takes
# what the second one's routing leaves.
ECO_ROUNDS  := 1 2 3
ECO_LAST    := $(ECO_WORK)/5_4_eco_$(lastword $(ECO_ROUNDS)).odb
ECO_FINISH  := do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
               do-6_final.sdc do-6_report do-gds
ORFS_ECO     = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
               FILL_CONFIG=$(FILL_RULES)

$(ECO_ROUNDS_STAMP): $(STAMPS)/route FORCE
	@mkdir -p $(dir $@)
	@{ cat $(STAMPS)/route; for file in $(ECO_ROUND_FILES); do echo "$$file"; cat "$$file"; done; \
	   echo 'rounds $(ECO_ROUNDS)'; $(FLOW_KEY); } | sha1sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_LAST) ]; then \
	   rm $@.new; echo "eco rounds: inputs unchanged, $(notdir $(ECO_LAST)) kept"; \
	 else \
	   rm -f $@ $(ECO_STAMP); \
	   for kind in results logs reports objects; do \
	     rm -rf $(WORK)/$$kind/ihp-sg13g2/scs_chip/eco; \
	     mkdir -p $(WORK)/$$kind/ihp-sg13g2/scs_chip/eco; \
	   done; \
	   cp $(RESULTS)/*.sdc $(ECO_WORK)/; \
	   source=$(RESULTS)/5_2_route.odb; \
	   for round in $(ECO_ROUNDS); do \
	     $(ORFS_ECO) run ECO_SOURCE=$$source \
	       RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round; \
	     $(ORFS_ECO) run ECO_SOURCE=$$source ECO_OUTPUT=$(ECO_WORK)/5_4_eco_$$round.odb \
	       RUN_SCRIPT=$(PROJECT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round; \
	     source=$(ECO_WORK)/5_4_eco_$$round.odb; \
	   done; \
	   mv $@.new $@; \
	 fi

$(ECO_STAMP): $(ECO_ROUNDS_STAMP) FORCE
	@{ cat $(ECO_ROUNDS_STAMP); for file in $(ECO_PORT_FILES); do echo "$$file"; cat "$$file"; done; \
	   echo '$(ECO_FINISH)'; $(FLOW_KEY); } | sha1sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_WORK)/6_final.odb ]; then \
	   rm $@.new; echo "eco: inputs unchanged, 6_final.odb kept"; \
	 else \
	   rm -f $@ $(ECO_WORK)/5_4_eco_cap* $(ECO_WORK)/5_4_eco_port* $(ECO_WORK)/5_4_eco_trim* $(ECO_WORK)/5_2_route.odb \
	     $(ECO_WORK)/5_3_* $(ECO_WORK)/5_route* $(ECO_WORK)/6_*; \
	   $(ORFS_ECO) run ECO_SOURCE=$(ECO_LAST) \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_cap; \
	   $(ORFS_ECO) run ECO_SOURCE=$(ECO_LAST) ECO_OUTPUT=$(ECO_WORK)/5_4_eco_cap.odb \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_capacitance.tcl RUN_LOG_NAME_STEM=5_4_eco_capacitance; \
	   $(ORFS_ECO) run ECO_SOURCE=$(ECO_WORK)/5_4_eco_cap.odb \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_port; \
	   $(ORFS_ECO) run CORNERS=fast ECO_SOURCE=$(ECO_WORK)/5_4_eco_cap.odb ECO_OUTPUT=$(ECO_WORK)/5_4_eco_port.odb \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_port_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_port_hold; \
	   $(ORFS_ECO) run ECO_SOURCE=$(ECO_WORK)/5_4_eco_port.odb \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_trim; \
	   $(ORFS_ECO) run CORNERS=fast ECO_SOURCE=$(ECO_WORK)/5_4_eco_port.odb \
	     ECO_OUTPUT=$(ECO_WORK)/5_4_eco_trim.odb \
	     RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_port_trim.tcl RUN_LOG_NAME_STEM=5_4_eco_port_trim; \
	   cp $(ECO_WORK)/5_4_eco_trim.odb $(ECO_WORK)/5_2_route.odb; \
	   $(ORFS_ECO) $(ECO_FINISH); \
	   mv $@.new $@; \
	 fi

.PHONY: eco eco-rounds
eco-rounds: $(ECO_ROUNDS_STAMP)
eco: $(ECO_STAMP)

# Seal ring and active and poly fill, added to the streamed GDS, then the
# kit's density rules
GDS_OUT   := $(PROJECT)/build/gds/scs_chip.gds
GDS_STAMP := $(WORK)/stamps/eco/gds

$(GDS_STAMP): $(ECO_STAMP) FORCE
	@{ cat $(ECO_STAMP); cat $(PROJECT)/scripts/gds_finish.py $(PROJECT)/scripts/density_check.sh; \
	   $(FLOW_KEY); } | sha1sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(GDS_OUT) ]; then \
	   rm $@.new; echo "gds: inputs unchanged, $(GDS_OUT) kept"; \
	 else \
	   rm -f $@; mkdir -p $(dir $(GDS_OUT)); \
	   $(FLOW_ENV) klayout -b -r $(PROJECT)/scripts/gds_finish.py -rd input=$(ECO_WORK)/6_final.gds \
	     -rd output=$(GDS_OUT); \
	   $(FLOW_ENV) scripts/density_check.sh $(GDS_OUT); \
	   mv $@.new $@; \
	 fi

.PHONY: gds signoff
gds: $(GDS_STAMP)

# ==============================================================================
# Hand-off views
# ==============================================================================

include $(PROJECT)/flow/views.mk

# The sign-off command and the project's own checks on the final layout. The
# views are built first, so that sign-off compares them with the committed
# ones.
signoff: $(GDS_STAMP)
	$(MAKE) --no-print-directory views-build
	scripts/signoff.sh

# The value of a flow variable as the flow steps see it: make flow-print-NAME
flow-print-%:
	@$(ORFS) -s print-$*

# Congestion map of the global route for runs/
.PHONY: groute-picture
groute-picture: $(STAMPS)/groute
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/tcl/groute_report.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_report

# Picture of the routed design for runs/
.PHONY: route-picture
route-picture: $(ECO_STAMP)
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/tcl/route_report.tcl \
	  RUN_LOG_NAME_STEM=6_route_report

# Floorplan targets, clock insertion and skew, macro input hold and the
# outline on the signed-off database, with the sign-off run's parasitics
SIGNOFF_OUT := $(PROJECT)/build/signoff/scs_chip

.PHONY: final-report
final-report:
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/tcl/final_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	  FINAL_DB=$(ECO_WORK)/6_final.odb \
	  FINAL_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  FINAL_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  FINAL_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

# The scan_en trace of the floorplan check on a bad input: the final
# database with an inverter ahead of one clock gate's test pin. The check
# must fail, and name that gate.
PROBE_DIR := $(PROJECT)/build/probe
.PHONY: probe-scan-enable
probe-scan-enable:
	@mkdir -p $(PROBE_DIR)
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/tcl/probe_scan_enable.tcl RUN_LOG_NAME_STEM=6_probe_scan_enable \
	  PROBE_DB=$(ECO_WORK)/6_final.odb PROBE_OUT=$(PROBE_DIR)/scan_enable.odb > $(PROBE_DIR)/probe.log 2>&1
	@gate=$$(sed -n 's/^probe_scan_enable: GATE //p' $(PROBE_DIR)/probe.log); \
	 [ -n "$$gate" ] || { echo "probe-scan-enable: FAIL, no gate was changed"; exit 1; }; \
	 if $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_probe_check \
	      CHECK_DB=$(PROBE_DIR)/scan_enable.odb > $(PROBE_DIR)/check.log 2>&1; then \
	   echo "probe-scan-enable: FAIL, the check passed with $$gate inverted"; exit 1; \
	 elif grep -qF "FAIL  clock gate $$gate does not take scan_en" $(PROBE_DIR)/check.log; then \
	   echo "probe-scan-enable: PASS, the check names $$gate"; \
	 else \
	   echo "probe-scan-enable: FAIL, the check failed without naming $$gate (see $(PROBE_DIR)/check.log)"; exit 1; \
	 fi

# Clock network and hold-fixing cells of the signed-off database with
# sign-off's parasitics: at the typical corner for the clock slew bar, and
# at the slow corner, where sign-off takes the power, for the sign-off power
# table split by part (scripts/power_split.py)
POWER_OUT := $(PROJECT)/build/power

.PHONY: clock-survey power-split hold-correlation
clock-survey:
	for corner in typ slow; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef); \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/tcl/clock_survey.tcl \
	    RUN_LOG_NAME_STEM=6_clock_survey_$$corner SURVEY_CORNER=$$corner \
	    SURVEY_DB=$(ECO_WORK)/6_final.odb SURVEY_SPEF=$$spef SURVEY_OUT=$(POWER_OUT)/$$corner; \
	done

power-split: clock-survey
	python3 scripts/power_split.py $(SIGNOFF_OUT)/power/instances.tsv $(POWER_OUT)/slow/clock_cells.tsv \
	  $(POWER_OUT)/slow/hold_cells.tsv | tee $(POWER_OUT)/power_split.txt

# Hold of the signed-off database as the ECO reads it (its own extraction,
# both corners, the flow's mode) and as sign-off reads it (the fast corner
# alone, sign-off's parasitics, each mode), compared by endpoint group
HOLD_OUT := $(PROJECT)/build/hold
CORR_WORK = $(WORK)/results/ihp-sg13g2/scs_chip/corr
ORFS_CORR = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=corr NUM_CORES=$(NUM_CORES) \
            FILL_CONFIG=$(FILL_RULES)

hold-correlation:
	mkdir -p $(HOLD_OUT) $(CORR_WORK)
	$(ORFS_CORR) run ECO_SOURCE=$(ECO_WORK)/6_final.odb \
	  RUN_SCRIPT=$(PROJECT)/flow/tcl/eco_extract.tcl RUN_LOG_NAME_STEM=hold_extract
	$(ORFS_CORR) run RUN_SCRIPT=$(PROJECT)/flow/tcl/hold_read.tcl RUN_LOG_NAME_STEM=hold_read_eco \
	  HOLD_READ_KIND=eco HOLD_READ_DB=$(ECO_WORK)/6_final.odb HOLD_READ_SPEF_DIR=$(CORR_WORK) \
	  HOLD_READ_BELOW=0.3 HOLD_READ_OUT=$(HOLD_OUT)/eco.tsv
	$(ORFS_CORR) run RUN_SCRIPT=$(PROJECT)/flow/tcl/hold_read.tcl RUN_LOG_NAME_STEM=hold_read_estimate \
	  HOLD_READ_KIND=estimate HOLD_READ_DB=$(ECO_WORK)/6_final.odb \
	  HOLD_READ_BELOW=0.3 HOLD_READ_OUT=$(HOLD_OUT)/estimate.tsv
	for mode in func shift bist; do \
	  $(ORFS_CORR) run RUN_SCRIPT=$(PROJECT)/flow/tcl/hold_read.tcl RUN_LOG_NAME_STEM=hold_read_$$mode \
	    HOLD_READ_KIND=signoff HOLD_READ_MODE=$$mode HOLD_READ_DB=$(ECO_WORK)/6_final.odb \
	    HOLD_READ_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    HOLD_READ_BELOW=0.3 HOLD_READ_OUT=$(HOLD_OUT)/$$mode.tsv; \
	done
	for reading in eco estimate; do \
	  echo "$$reading reading against sign-off's"; \
	  python3 scripts/hold_correlation.py $(HOLD_OUT)/$$reading.tsv $(HOLD_OUT)/func.tsv \
	    $(HOLD_OUT)/shift.tsv $(HOLD_OUT)/bist.tsv; \
	done | tee $(HOLD_OUT)/correlation.txt

# ==============================================================================
# Targets
# ==============================================================================

synth: $(STAMPS)/synth
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/tcl/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count \
	  COUNT_DB=1_synth.odb COUNT_SDC=1_synth.sdc COUNT_REPORT=synth_cells.txt

floorplan: $(STAMPS)/pdn

place: $(STAMPS)/place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/tcl/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report

cts: $(STAMPS)/cts

groute: $(STAMPS)/groute

route: $(STAMPS)/route

final: $(STAMPS)/final

# Stops on what CI must reject: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply
place-guard: $(STAMPS)/global_place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/tcl/place_guard.tcl RUN_LOG_NAME_STEM=3_3_place_guard \
	  GUARD_DB=3_3_place_gp.odb

check-floorplan: $(STAMPS)/global_place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_DB=3_3_place_gp.odb

# CI runs this and then signoff's early check on the same database
ci-flow: synth place-guard check-floorplan
	@echo "ci-flow: placed database $(RESULTS)/3_3_place_gp.odb"

clean:
	rm -rf $(WORK)



# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci
ci:
	scripts/ci.sh

# Four-state reset check on the RTL and the synthesized netlist
.PHONY: xcheck
xcheck: $(STAMPS)/synth
	scripts/xcheck.sh rtl
	scripts/xcheck.sh $(RESULTS)/1_2_yosys.v

# ==============================================================================
# Netlist simulations
# ==============================================================================

# Scan, memory BIST and reset sweep simulations of the final netlist
include $(PROJECT)/flow/sims.mk
