# Wheatear-MBG build: flow stages for beam_quad and the top level wheatear_mbg

BUILD_DIR ?= build
RTL_DIR ?= rtl

# Runs repeat only at one thread count, so it is fixed here
THREADS := 8
export THREADS

YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
KLAYOUT := klayout -zz
STAMP := python3 scripts/stamp.py
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

QUAD := $(BUILD_DIR)/beam_quad
TOP := $(BUILD_DIR)/wheatear_mbg
QUAD_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
VIEW_CORNERS := slow typ fast

COMMON_RTL := $(RTL_DIR)/common/wheatear_pkg.sv $(filter-out %/wheatear_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
QUAD_RTL := $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/quad/*.sv))
TOP_RTL := $(QUAD_RTL) $(sort $(wildcard $(RTL_DIR)/head/*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SYNTH_FLOW := flow/synth.tcl flow/synth.abc flow/lib/kit.tcl scripts/cell_count.py

.PHONY: all quad quad-synth quad-floorplan quad-place quad-views top top-synth top-floorplan top-place check-floorplan FORCE
all: top-place

quad: quad-views
quad-synth: $(QUAD)/synth.v
quad-floorplan: $(QUAD)/floorplan.odb
quad-place: $(QUAD)/place.odb
quad-views: $(QUAD)/views.done

top: top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

# A stage's key holds the content of its inputs and of the stage before it; the key file
# changes only with that content, so a stage reruns for new content and never for a new date
define stage_key
	@$(STAMP) $@ $(1) -- $(2)
endef

# Run one tool with its log kept, and show the log's end when it fails
define logged
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@echo "$(notdir $(patsubst %/,%,$(dir $@))) $(2): $(dir $@)logs/$(2).log"
	@$(1) > $(dir $@)logs/$(2).log 2>&1 || { tail -40 $(dir $@)logs/$(2).log; exit 1; }
endef

# beam_quad

$(QUAD)/synth.key: FORCE
	$(call stage_key,design=beam_quad,$(QUAD_RTL) $(SYNTH_FLOW))

$(QUAD)/synth.v: $(QUAD)/synth.key
	$(call logged,env DESIGN=beam_quad LEVEL_DIR=$(QUAD) MACROS="$(QUAD_SRAM)" BLACKBOXES="" \
	  CLOCK_PERIOD_PS=7410 RTL_FILES="$(QUAD_RTL)" $(YOSYS) -c flow/synth.tcl,synth)
	python3 scripts/cell_count.py $(QUAD)/reports/synth_stat.json $(QUAD)/reports/cell_count.txt

$(QUAD)/floorplan.key: $(QUAD)/synth.key FORCE
	$(call stage_key,,$(QUAD)/synth.key $(FLOW_LIB) flow/beam_quad/setup.tcl flow/beam_quad/floorplan.tcl \
	  flow/beam_quad/pdn.tcl constraints/beam_quad.sdc)

$(QUAD)/floorplan.odb: $(QUAD)/floorplan.key | $(QUAD)/synth.v
	$(call logged,env LEVEL_DIR=$(QUAD) $(OPENROAD) flow/beam_quad/floorplan.tcl,floorplan)

$(QUAD)/place.key: $(QUAD)/floorplan.key FORCE
	$(call stage_key,,$(QUAD)/floorplan.key flow/beam_quad/place.tcl scripts/layout_image.py)

$(QUAD)/place.odb: $(QUAD)/place.key | $(QUAD)/floorplan.odb
	$(call logged,env LEVEL_DIR=$(QUAD) $(OPENROAD) flow/beam_quad/place.tcl,place)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(QUAD)/place.def -rd width=800 \
	  -rd png=$(QUAD)/reports/place.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(QUAD_SRAM).lef",image)

# Early abstract of the placed block, until a routed one replaces it
$(QUAD)/views.key: $(QUAD)/place.key FORCE
	$(call stage_key,stage=place,$(QUAD)/place.key flow/beam_quad/views.tcl)

$(QUAD)/views.done: $(QUAD)/views.key | $(QUAD)/place.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "beam_quad views_$$corner: $(QUAD)/logs/views_$$corner.log"; \
	  env LEVEL_DIR=$(QUAD) VIEW_STAGE=place VIEW_CORNER=$$corner $(OPENROAD) flow/beam_quad/views.tcl \
	    > $(QUAD)/logs/views_$$corner.log 2>&1 || { tail -40 $(QUAD)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# wheatear_mbg

$(TOP)/synth.key: FORCE
	$(call stage_key,design=wheatear_mbg,$(TOP_RTL) $(SYNTH_FLOW))

$(TOP)/synth.v: $(TOP)/synth.key
	$(call logged,env DESIGN=wheatear_mbg LEVEL_DIR=$(TOP) MACROS="$(TOP_SRAM) $(QUAD_SRAM)" BLACKBOXES=beam_quad \
	  CLOCK_PERIOD_PS=7410 RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl,synth)
	python3 scripts/cell_count.py $(TOP)/reports/synth_stat.json $(TOP)/reports/cell_count.txt

$(TOP)/floorplan.key: $(TOP)/synth.key $(QUAD)/views.key FORCE
	$(call stage_key,,$(TOP)/synth.key $(QUAD)/views.key $(FLOW_LIB) flow/wheatear_mbg/setup.tcl \
	  flow/wheatear_mbg/floorplan.tcl flow/wheatear_mbg/pdn.tcl constraints/wheatear_mbg.sdc)

$(TOP)/floorplan.odb: $(TOP)/floorplan.key | $(TOP)/synth.v $(QUAD)/views.done
	$(call logged,env LEVEL_DIR=$(TOP) QUAD_DIR=$(QUAD) $(OPENROAD) flow/wheatear_mbg/floorplan.tcl,floorplan)

$(TOP)/place.key: $(TOP)/floorplan.key FORCE
	$(call stage_key,,$(TOP)/floorplan.key flow/wheatear_mbg/place.tcl scripts/layout_image.py)

$(TOP)/place.odb: $(TOP)/place.key | $(TOP)/floorplan.odb
	$(call logged,env LEVEL_DIR=$(TOP) QUAD_DIR=$(QUAD) $(OPENROAD) flow/wheatear_mbg/place.tcl,place)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(TOP)/place.def -rd width=1600 \
	  -rd png=$(TOP)/reports/place.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(TOP_SRAM).lef $(QUAD)/views/beam_quad.lef",image)

# Floorplan and scan targets held against the placed levels
check-floorplan: $(QUAD)/place.odb
	python3 scripts/check_floorplan.py $(QUAD)/reports/place.txt $(wildcard $(TOP)/reports/place.txt)

FORCE:

# Checks run on every landing
.PHONY: ci
ci:
	@bash scripts/ci.sh
