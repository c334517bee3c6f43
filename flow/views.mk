# ==============================================================================
# views.mk  hand-off views of the final database
# ==============================================================================

# Every view is made from VIEWS_DB, which an earlier database can replace on
# the command line. The views land in VIEWS_OUT, and the GDS stays where the
# GDS stage writes it.
VIEWS_DB  ?= $(ECO_WORK)/6_final.odb
VIEWS_OUT ?= $(PROJECT)/build/views
VIEWS_RUN ?=

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift bist

VIEW_SPEF    := $(VIEW_CORNERS:%=$(VIEWS_OUT)/scs_chip_%.spef)
VIEW_LIBERTY := $(VIEW_CORNERS:%=$(VIEWS_OUT)/scs_chip_%.lib)
VIEW_SDC     := $(VIEW_MODES:%=$(VIEWS_OUT)/scs_chip_%.sdc)
VIEW_LAYOUT  := $(addprefix $(VIEWS_OUT)/,scs_chip.lef scs_chip.v scs_chip.pg.v)
VIEW_PADS    := $(VIEWS_OUT)/pad_order.rst
VIEW_SUMS    := $(VIEWS_OUT)/SHA256SUMS

# Small enough to commit
VIEW_COMMITTED := $(VIEWS_OUT)/scs_chip.lef $(VIEW_LIBERTY) $(VIEW_SDC)

VIEWS_TCL := $(PROJECT)/flow/tcl

# $(1) script under flow/tcl, $(2) log name, $(3) files it writes, $(4) more
# settings for the script. A failed session removes its files, so that the
# next make does not take a partial view for a finished one.
views-openroad = { $(ORFS_ECO) run VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(4) \
                   RUN_SCRIPT=$(VIEWS_TCL)/$(1) RUN_LOG_NAME_STEM=$(2); } || { rm -f $(3); exit 1; }

.PHONY: views views-build

# ==============================================================================
# Parasitics
# ==============================================================================

$(VIEW_SPEF) &: $(VIEWS_DB) $(VIEWS_TCL)/views_spef.tcl
	@mkdir -p $(VIEWS_OUT)
	$(call views-openroad,views_spef.tcl,7_views_spef,$(VIEW_SPEF))

# ==============================================================================
# Constraints by mode
# ==============================================================================

$(VIEWS_OUT)/scs_chip_%.sdc: $(VIEWS_DB) $(VIEWS_TCL)/views_sdc.tcl $(PROJECT)/flow/sdc/scs_chip.sdc
	@mkdir -p $(VIEWS_OUT)
	$(call views-openroad,views_sdc.tcl,7_views_sdc_$*,$@,VIEW_MODE=$*)

# ==============================================================================
# Timing models, one session per corner
# ==============================================================================

# write_timing_model orders a pin's timing groups differently from one
# session to the next; scripts/liberty_order.py puts them in one order.
$(VIEWS_OUT)/scs_chip_%.lib: $(VIEWS_OUT)/scs_chip_%.spef $(VIEWS_OUT)/scs_chip_func.sdc \
                             $(VIEWS_TCL)/views_liberty.tcl $(PROJECT)/scripts/liberty_order.py
	$(call views-openroad,views_liberty.tcl,7_views_liberty_$*,$@,VIEW_CORNER=$*)
	python3 $(PROJECT)/scripts/liberty_order.py $@ || { rm -f $@; exit 1; }

# ==============================================================================
# Abstract, netlists and pad order
# ==============================================================================

$(VIEW_LAYOUT) &: $(VIEWS_DB) $(VIEWS_TCL)/views_abstract.tcl
	@mkdir -p $(VIEWS_OUT)
	$(call views-openroad,views_abstract.tcl,7_views_abstract,$(VIEW_LAYOUT))

$(VIEW_PADS): $(VIEWS_DB) $(PROJECT)/scripts/pad_order.py $(VIEWS_TCL)/views_pads.tcl \
              $(PROJECT)/doc/integration.rst
	@mkdir -p $(VIEWS_OUT)
	python3 $(PROJECT)/scripts/pad_order.py --db $(VIEWS_DB) --out $@ $(if $(VIEWS_RUN),--run $(VIEWS_RUN))

# ==============================================================================
# Checksums and targets
# ==============================================================================

# Paths inside the project are listed from its root, so that
# 'sha256sum -c build/views/SHA256SUMS' runs there
$(VIEW_SUMS): $(GDS_OUT) $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC) $(VIEW_LAYOUT) $(VIEW_PADS)
	cd $(PROJECT) && sha256sum $(patsubst $(PROJECT)/%,%,$^) > $@.new
	mv $@.new $@

views-build: $(VIEW_SUMS)

# The GDS stage runs first, and the views are then built from its database
views: $(GDS_STAMP)
	$(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) views-build
	@mkdir -p $(PROJECT)/views
	cp $(VIEW_COMMITTED) $(PROJECT)/views/
	cp $(VIEW_PADS) $(PROJECT)/doc/pad_order.rst
