# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEWS_DIR     := $(BUILD)/views
VIEWS_ODB     := $(BUILD)/6_final.odb
VIEWS_SPEF    := $(BUILD)/6_final.spef
VIEWS_COMMON  := flow/views.tcl flow/common.tcl flow/settings.tcl

# The mode files source the sign-off installation's arrival procedures
VIEWS_ARRIVAL := /opt/signoff/sdc.tcl

VIEW_CORNERS  := slow fast
VIEW_MODES    := func shift

VIEW_FILES := \
    $(VIEWS_DIR)/$(TOP).lef \
    $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) \
    $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc) \
    $(VIEWS_DIR)/$(TOP).spef \
    $(VIEWS_DIR)/$(TOP)_scan.v \
    $(VIEWS_DIR)/$(TOP).v \
    $(VIEWS_DIR)/$(TOP).gds

.PHONY: views
views: $(VIEW_FILES)
	@ls -l $^

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# One OpenROAD session a view, logged and timed beside the flow's stages
define view_session
	VIEW=$(1) VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_OUT=$@ \
	    $(call TIMED,views_$(1)) $(OPENROAD) flow/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
	    || { rm -f $@; tail -30 $(BUILD)/views_$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

$(BUILD)/views_abstract.stamp: $(VIEWS_ODB) $(VIEWS_COMMON) FORCE
	$(call stamp,abstract)

$(VIEWS_DIR)/$(TOP).lef: $(BUILD)/views_abstract.stamp
	$(call view_session,abstract)
	@tail -1 $(BUILD)/views_abstract.log

# ----------------------------------------------------------------------------
# Liberty timing models by corner
# ----------------------------------------------------------------------------

$(VIEW_CORNERS:%=$(BUILD)/views_%.stamp): $(BUILD)/views_%.stamp: \
        $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_COMMON) constraints/func.sdc $(VIEWS_ARRIVAL) FORCE
	$(call stamp,$*)

$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib): $(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/views_%.stamp
	$(call view_session,$*)
	@grep -E '^(slow|fast) setup' $(BUILD)/views_$*.log

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

$(VIEW_MODES:%=$(BUILD)/views_%.stamp): $(BUILD)/views_%.stamp: \
        $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_COMMON) constraints/%.sdc $(VIEWS_ARRIVAL) FORCE
	$(call stamp,$*)

$(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: $(BUILD)/views_%.stamp
	$(call view_session,$*)

# ----------------------------------------------------------------------------
# Copies of the flow's own outputs
# ----------------------------------------------------------------------------

# A copy is written only when its content differs, and touched otherwise
define view_copy
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
	@touch $@
endef

$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SPEF)
	$(view_copy)

$(VIEWS_DIR)/$(TOP)_scan.v: $(BUILD)/4_scan.v
	$(view_copy)

$(VIEWS_DIR)/$(TOP).v: $(BUILD)/6_final.v
	$(view_copy)

$(VIEWS_DIR)/$(TOP).gds: $(BUILD)/6_final.gds
	$(view_copy)

# ----------------------------------------------------------------------------
# Readback check of the views
# ----------------------------------------------------------------------------

# Each corner reads the block's own slacks in one session and the views at
# an empty top level in another. Like the project checks, these targets read
# what the flow has built and never start a flow stage. The tolerance is
# derived in the integration notes, section 7.
VIEW_CHECK_DIR   := $(BUILD)/view_check
VIEW_TOLERANCE   := 10
VIEW_CHECK_SDC   := $(VIEWS_DIR)/$(TOP)_func.sdc
VIEW_BAD_PIN     := pln0_hdr_valid
VIEW_BAD_ARC     := dma_plc_valid

.PHONY: view-check view-check-bad

# $(1) corner
define view_check_block
	VIEW_CHECK_LEVEL=block VIEW_CHECK_CORNER=$(1) VIEW_CHECK_TABLE=$(VIEW_CHECK_DIR)/block_$(1).txt \
	    VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(VIEW_CHECK_SDC) \
	    $(OPENROAD) scripts/view_check.tcl > $(VIEW_CHECK_DIR)/block_$(1).log 2>&1
endef

# $(1) corner, $(2) LEF, $(3) Liberty, $(4) log
define view_check_top
	VIEW_CHECK_LEVEL=top VIEW_CHECK_CORNER=$(1) VIEW_CHECK_TABLE=$(VIEW_CHECK_DIR)/block_$(1).txt \
	    VIEW_LEF=$(2) VIEW_LIB=$(3) VIEW_SDC=$(VIEW_CHECK_SDC) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	    VIEW_CHECK_REPORT=$(basename $(4)).txt \
	    $(OPENROAD) scripts/view_check.tcl > $(4) 2>&1
endef

view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    echo "== $$corner"; \
	    log=$(VIEW_CHECK_DIR)/top_$$corner.log; \
	    if ! $(call view_check_block,$$corner); then \
	        grep '^VIEW CHECK' $(VIEW_CHECK_DIR)/block_$$corner.log || tail -5 $(VIEW_CHECK_DIR)/block_$$corner.log; \
	        failed="$$failed $$corner"; \
	        continue; \
	    fi; \
	    $(call view_check_top,$$corner,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(VIEW_CHECK_DIR)/top_$$corner.log) \
	        || failed="$$failed $$corner"; \
	    grep -E '^(pins|budgets|report):|^(slow|fast) ' $$log; \
	    if grep -q '^VIEW CHECK' $$log; then grep '^VIEW CHECK' $$log | head -12; else tail -5 $$log; fi; \
	    echo "$$(grep -c '^VIEW CHECK FAIL' $$log) failures, all in $$log"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEW CHECK FAIL:$$failed"; exit 1; fi

# Corrupted copies of the slow views, each of which must fail on the item
# that was changed. The target fails when a copy passes or fails otherwise.
view-check-bad:
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	sed -f tests/cases/view_pin_shift.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEW_CHECK_DIR)/bad/$(TOP).lef
	awk -v pin=$(VIEW_BAD_ARC) -v factor=1.1 -f tests/cases/view_arc_scale.awk \
	    $(VIEWS_DIR)/$(TOP)_slow.lib > $(VIEW_CHECK_DIR)/bad/$(TOP)_slow.lib
	@! cmp -s $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECK_DIR)/bad/$(TOP).lef
	@! cmp -s $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEW_CHECK_DIR)/bad/$(TOP)_slow.lib
	@$(call view_check_block,slow) || { tail -5 $(VIEW_CHECK_DIR)/block_slow.log; exit 1; }
	@! $(call view_check_top,slow,$(VIEW_CHECK_DIR)/bad/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_slow.lib,$(VIEW_CHECK_DIR)/bad/pin.log)
	@grep '^VIEW CHECK FAIL: $(VIEW_BAD_PIN) is off' $(VIEW_CHECK_DIR)/bad/pin.log
	@! $(call view_check_top,slow,$(VIEWS_DIR)/$(TOP).lef,$(VIEW_CHECK_DIR)/bad/$(TOP)_slow.lib,$(VIEW_CHECK_DIR)/bad/arc.log)
	@grep '^VIEW CHECK FAIL: $(VIEW_BAD_ARC) ' $(VIEW_CHECK_DIR)/bad/arc.log
	@echo "view-check-bad: both corrupted copies failed on the item changed"

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------

# Written into doc/ from the final database; PIN_RUN names the run
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_RUN)" || { echo "pin-table: set PIN_RUN to the run that built $(VIEWS_ODB)"; exit 1; }
	PIN_ODB=$(VIEWS_ODB) PIN_CSV=doc/pins.csv PIN_RST=doc/pin_table.rst PIN_RUN=$(PIN_RUN) \
	    $(OPENROAD) scripts/pin_table.tcl > $(BUILD)/pin_table.log 2>&1 || { tail -5 $(BUILD)/pin_table.log; exit 1; }
	@tail -1 $(BUILD)/pin_table.log
