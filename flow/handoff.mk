# Hand-off folder: the routed views of both levels, the constraints of each mode and the bus plan

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# flat_timing.json of the same routed levels; when given, the check compares port slacks of the timing
# models with it. A file from another run of either level compares the wrong views.
HANDOFF_FLAT_TIMING ?=

# Each mode's SDC is the level's SDC with the mode set ahead of it, where the SDC looks for the sign-off mode
define copy_handoff
	@test -f doc/bus_plan.rst || { echo "handoff: doc/bus_plan.rst is missing"; exit 1; }
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/check.txt
	cp $(QUAD)/final.gds $(HANDOFF)/beam_quad.gds
	cp $(QUAD)/views/beam_quad.lef $(HANDOFF)/beam_quad.lef
	cp $(QUAD)/final.v $(HANDOFF)/beam_quad.v
	cp $(TOP)/final.gds $(HANDOFF)/wheatear_mbg.gds
	cp $(TOP)/final.v $(HANDOFF)/wheatear_mbg.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(QUAD)/views/beam_quad_$$corner.lib $(HANDOFF)/beam_quad_$$corner.lib || exit 1; \
	  cp $(QUAD)/final_$$corner.spef $(HANDOFF)/beam_quad_$$corner.spef || exit 1; \
	  cp $(TOP)/final_$$corner.spef $(HANDOFF)/wheatear_mbg_$$corner.spef || exit 1; \
	done
	for level in beam_quad wheatear_mbg; do for mode in $(HANDOFF_MODES); do \
	  { echo "# $$level constraints in mode $$mode, written by flow/handoff.mk from constraints/$$level.sdc"; \
	    echo "set ::sdc_mode $$mode"; cat constraints/$$level.sdc; } > $(HANDOFF)/$${level}_$$mode.sdc || exit 1; \
	done; done
	cp doc/bus_plan.rst $(HANDOFF)/bus_plan.rst
	@echo "handoff check: $(HANDOFF)/check.txt"
	@$(HANDOFF_PYTHON) scripts/check_handoff.py --report $(HANDOFF)/check.txt --work $(BUILD_DIR)/handoff_check \
	  --lef $(HANDOFF)/beam_quad.lef --gds $(HANDOFF)/beam_quad.gds --def $(QUAD)/final.def \
	  --netlist $(HANDOFF)/beam_quad.v --lib $(patsubst %,$(HANDOFF)/beam_quad_%.lib,$(VIEW_CORNERS)) \
	  --spef $(patsubst %,$(HANDOFF)/beam_quad_%.spef,$(VIEW_CORNERS)) \
	  --top-gds $(HANDOFF)/wheatear_mbg.gds --top-def $(TOP)/final.def --top-netlist $(HANDOFF)/wheatear_mbg.v \
	  --top-spef $(patsubst %,$(HANDOFF)/wheatear_mbg_%.spef,$(VIEW_CORNERS)) \
	  --sdc $(foreach level,beam_quad wheatear_mbg,$(patsubst %,$(HANDOFF)/$(level)_%.sdc,$(HANDOFF_MODES))) \
	  $(if $(HANDOFF_FLAT_TIMING),--flat-timing $(HANDOFF_FLAT_TIMING)) > $(BUILD_DIR)/handoff_check.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR)' $(HANDOFF)/check.txt || tail -20 $(BUILD_DIR)/handoff_check.log; exit 1; }
	@tail -1 $(HANDOFF)/check.txt
endef

.PHONY: handoff handoff-files
handoff: quad-gds quad-views top-gds
	$(copy_handoff)

# The same from the build folders as they stand, without building a stage
handoff-files:
	$(copy_handoff)
