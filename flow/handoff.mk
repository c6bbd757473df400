# ============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back
# ============================================================================

HANDOFF_DIR := build/handoff

# Views are written from finished databases, so their thread count changes
# no result, and two threads leave the machine to the layout runs.
HANDOFF_THREADS ?= 2

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------
# Written like the slice's, one corner a session, from a copy of the layout
# SDC without set_driving_cell, which the model would count into every arc.
TOP_VIEWS    := build/tmu_top/tmu_top.lef $(foreach corner,$(VIEW_CORNERS),build/tmu_top/tmu_top_$(corner).lib)
TOP_VIEW_SDC := build/tmu_top/view_sdc/tmu_top.sdc

$(TOP_VIEW_SDC): constraints/tmu_top.sdc constraints/tmu_top_func.sdc
	@mkdir -p $(@D)
	@for file in tmu_top tmu_top_func; do \
	  grep -v '^[[:space:]]*set_driving_cell' constraints/$$file.sdc > $(@D)/$$file.sdc; \
	done
	@grep -q '^[[:space:]]*set_driving_cell' constraints/tmu_top_func.sdc \
	  || { echo "constraints/tmu_top_func.sdc has no set_driving_cell to leave out"; false; }

$(eval $(call sum_rule,build/tmu_top,views,abstract,tmu_top,constraints/tmu_top_func.sdc))

$(TOP_VIEWS) &: build/tmu_top/views.sum build/tmu_top/final.odb $(TOP_VIEW_SDC) $(SLICE_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk NUM_CORES=$(HANDOFF_THREADS) LEVEL=tmu_top \
	    STAGE=views_$$corner SCRIPT=abstract NETLIST=$(tmu_top_NETLIST) SDC_FILE=$(TOP_VIEW_SDC) \
	    VIEW_CORNER=$$corner || exit 1; \
	done

top-views: $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Netlists with supply pins
# ----------------------------------------------------------------------------
build/%/final_pg.v: build/%/final.odb build/%/final.spef $(FLOW_DIR)/lib/handoff.tcl
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk NUM_CORES=$(HANDOFF_THREADS) LEVEL=$* \
	  STAGE=handoff SCRIPT=handoff NETLIST=$($*_NETLIST) SDC_FILE=$($*_SDC)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# Each entry is the file's name in the folder, its source and the database
# that the source was written from.
handoff_entries = \
  $(1).gds:build/$(1)/final.gds:build/$(1)/final.odb \
  $(1).lef:build/$(1)/$(1).lef:build/$(1)/final.odb \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:build/$(1)/$(1)_$(corner).lib:build/$(1)/final.odb) \
  $(1).v:build/$(1)/final.v:build/$(1)/final.odb \
  $(1)_pg.v:build/$(1)/final_pg.v:build/$(1)/final.odb \
  $(1).spef:build/$(1)/final.spef:build/$(1)/final.odb \
  $(1)_func.sdc:constraints/$(1)_func.sdc:- \
  $(1)_shift.sdc:constraints/$(1)_shift.sdc:-

HANDOFF_ENTRIES := $(foreach level,$(LEVELS),$(call handoff_entries,$(level)))
HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst :, ,$(entry))))

# The read-back times each netlist with the SDC that its views were written
# from, so that inputs held by case analysis count as unread.
READBACK_PARTS := views netlist supply_netlist
VIEW_SDC_tmu_slice := $(tmu_slice_SDC)
VIEW_SDC_tmu_top   := $(TOP_VIEW_SDC)

define readback_level
	@for part in $(READBACK_PARTS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk NUM_CORES=$(HANDOFF_THREADS) LEVEL=$(1) \
	    STAGE=readback_$$part SCRIPT=readback NETLIST= SDC_FILE=$(VIEW_SDC_$(1)) HANDOFF_DIR=$(HANDOFF_DIR) \
	    READBACK_PART=$$part || exit 1; \
	  sh scripts/readback_log.sh build/$(1)/logs/readback_$$part.log || exit 1; \
	done
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/gds_readback.py -rd level=$(1) -rd gds=$(HANDOFF_DIR)/$(1).gds \
	  -rd def_path=build/$(1)/final.def > build/$(1)/logs/readback_gds.log 2>&1 \
	  || { tail -12 build/$(1)/logs/readback_gds.log; false; }
	@grep '^readback: ' build/$(1)/logs/readback_gds.log

endef

handoff: $(HANDOFF_SOURCES) $(TOP_VIEW_SDC)
	@rm -rf $(HANDOFF_DIR)
	@python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(HANDOFF_ENTRIES)
	$(foreach level,$(LEVELS),$(call readback_level,$(level)))
	@python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --manifest $(HANDOFF_ENTRIES)
	@cat $(HANDOFF_DIR)/MANIFEST

.PHONY: handoff top-views
