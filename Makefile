# Wheatear-MBG build: flow stages for beam_quad and the top level wheatear_mbg

BUILD_DIR ?= build
RTL_DIR ?= rtl

# Runs repeat only at one thread count, so each level's is fixed here: the partition's layout of this RTL was made at
# 7 (run q44), the top's at 10. THREADS serves the other sessions (views, timing checks).
THREADS := 8
QUAD_THREADS := 7
TOP_THREADS := 10
export THREADS

YOSYS := TMPDIR=/tmp yosys
openroad_at = env THREADS=$(1) openroad -no_init -threads $(1) -exit
OPENROAD := $(call openroad_at,$(THREADS))
QUAD_OPENROAD := $(call openroad_at,$(QUAD_THREADS))
TOP_OPENROAD := $(call openroad_at,$(TOP_THREADS))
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
# Stages after placement key on their own library files
FLOW_LIB := $(filter-out flow/lib/cts.tcl flow/lib/route.tcl flow/lib/eco.tcl flow/lib/blocks.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl flow/lib/repair.tcl flow/lib/trim.tcl,$(sort $(wildcard flow/lib/*.tcl)))
SYNTH_FLOW := flow/synth.tcl flow/synth.abc flow/lib/kit.tcl scripts/cell_count.py

.PHONY: all quad quad-synth quad-floorplan quad-place quad-cts quad-grt quad-route quad-eco quad-fix quad-trim quad-final quad-gds quad-views
.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-trim top-final top-gds check-floorplan FORCE
all: top

quad: quad-gds quad-views
quad-synth: $(QUAD)/synth.v
quad-floorplan: $(QUAD)/floorplan.odb
quad-place: $(QUAD)/place.odb
quad-cts: $(QUAD)/cts.odb
quad-grt: $(QUAD)/grt.odb
quad-route: $(QUAD)/route.odb
quad-eco: $(QUAD)/eco.odb
quad-fix: $(QUAD)/fix.odb
quad-trim: $(QUAD)/trim.odb
quad-final: $(QUAD)/final.odb
quad-gds: $(QUAD)/final.gds
quad-views: $(QUAD)/views.done

top: top-gds
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-trim: $(TOP)/trim.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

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
	$(call logged,env LEVEL_DIR=$(QUAD) $(QUAD_OPENROAD) flow/beam_quad/floorplan.tcl,floorplan)

$(QUAD)/place.key: $(QUAD)/floorplan.key FORCE
	$(call stage_key,,$(QUAD)/floorplan.key flow/beam_quad/place.tcl scripts/layout_image.py)

$(QUAD)/place.odb: $(QUAD)/place.key | $(QUAD)/floorplan.odb
	$(call logged,env LEVEL_DIR=$(QUAD) $(QUAD_OPENROAD) flow/beam_quad/place.tcl,place)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(QUAD)/place.def -rd width=800 \
	  -rd png=$(QUAD)/reports/place.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(QUAD_SRAM).lef",image)

# Stages after placement: each reads the database of the one before
define routed_stage
$(1)/$(2).key: $(1)/$(3).key FORCE
	$$(call stage_key,,$(1)/$(3).key flow/$(4)/$(2).tcl flow/$(4)/closure.tcl $(5))

$(1)/$(2).odb: $(1)/$(2).key | $(1)/$(3).odb
	$$(call logged,env LEVEL_DIR=$(1) QUAD_DIR=$(QUAD) $(if $(filter $(QUAD),$(1)),$(QUAD_OPENROAD),$(TOP_OPENROAD)) flow/$(4)/$(2).tcl,$(2))
endef

$(eval $(call routed_stage,$(QUAD),cts,place,beam_quad,flow/lib/cts.tcl flow/lib/eco.tcl))
$(eval $(call routed_stage,$(QUAD),grt,cts,beam_quad,flow/lib/route.tcl flow/lib/cts.tcl))
$(eval $(call routed_stage,$(QUAD),route,grt,beam_quad,flow/lib/route.tcl))
$(eval $(call routed_stage,$(QUAD),eco,route,beam_quad,flow/lib/route.tcl flow/lib/cts.tcl flow/lib/eco.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl))
$(eval $(call routed_stage,$(QUAD),fix,eco,beam_quad,flow/lib/route.tcl flow/lib/cts.tcl flow/lib/eco.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl flow/lib/repair.tcl))
$(eval $(call routed_stage,$(QUAD),trim,fix,beam_quad,flow/lib/route.tcl flow/lib/cts.tcl flow/lib/eco.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl flow/lib/repair.tcl flow/lib/trim.tcl flow/beam_quad/eco.tcl flow/beam_quad/fix.tcl))
$(eval $(call routed_stage,$(QUAD),final,trim,beam_quad,flow/lib/route.tcl flow/lib/final.tcl flow/lib/extract.tcl))

KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# GDS of a routed level: the DEF streamed with the kit's layer map, cells and macros merged in
define stream_gds
	$(call logged,$(KLAYOUT) -r scripts/def2gds.py -rd def=$(1)/final.def -rd top=$(2) -rd out=$(1)/final.gds \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd map=$(PLATFORM)/sg13g2.map -rd allow_empty='$(SRAM_EMPTY)' \
	  -rd lefs="$(3)" -rd gds="$(KIT_GDS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(4)",gds)
endef

$(QUAD)/final.gds: $(QUAD)/final.odb scripts/def2gds.py
	$(call stream_gds,$(QUAD),beam_quad,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(KIT_GDS)/sg13g2_sram/lef/$(QUAD_SRAM).lef,$(KIT_GDS)/sg13g2_sram/gds/$(QUAD_SRAM).gds)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(QUAD)/final.def -rd width=800 \
	  -rd png=$(QUAD)/reports/final.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(QUAD_SRAM).lef",final_image)

# Hand-off views of the routed block: an abstract, and one timing view per corner, each written in a
# session of its own, because with several corners loaded every view gets the slow clock-to-output
$(QUAD)/views.key: $(QUAD)/final.key FORCE
	$(call stage_key,stage=final,$(QUAD)/final.key flow/beam_quad/views.tcl constraints/beam_quad_view_slews.tcl)

$(QUAD)/views.done: $(QUAD)/views.key | $(QUAD)/final.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "beam_quad views_$$corner: $(QUAD)/logs/views_$$corner.log"; \
	  env LEVEL_DIR=$(QUAD) VIEW_STAGE=final VIEW_CORNER=$$corner $(OPENROAD) flow/beam_quad/views.tcl \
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
	$(call logged,env LEVEL_DIR=$(TOP) QUAD_DIR=$(QUAD) $(TOP_OPENROAD) flow/wheatear_mbg/floorplan.tcl,floorplan)

$(TOP)/place.key: $(TOP)/floorplan.key FORCE
	$(call stage_key,,$(TOP)/floorplan.key flow/wheatear_mbg/place.tcl scripts/layout_image.py)

$(TOP)/place.odb: $(TOP)/place.key | $(TOP)/floorplan.odb
	$(call logged,env LEVEL_DIR=$(TOP) QUAD_DIR=$(QUAD) $(TOP_OPENROAD) flow/wheatear_mbg/place.tcl,place)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(TOP)/place.def -rd width=1600 \
	  -rd png=$(TOP)/reports/place.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(TOP_SRAM).lef $(QUAD)/views/beam_quad.lef",image)

$(eval $(call routed_stage,$(TOP),cts,place,wheatear_mbg,flow/lib/cts.tcl))
$(eval $(call routed_stage,$(TOP),grt,cts,wheatear_mbg,flow/lib/route.tcl flow/lib/blocks.tcl flow/lib/cts.tcl))
$(eval $(call routed_stage,$(TOP),route,grt,wheatear_mbg,flow/lib/route.tcl))
$(eval $(call routed_stage,$(TOP),eco,route,wheatear_mbg,flow/lib/route.tcl flow/lib/cts.tcl flow/lib/eco.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl))
$(eval $(call routed_stage,$(TOP),trim,eco,wheatear_mbg,flow/lib/route.tcl flow/lib/cts.tcl flow/lib/eco.tcl flow/lib/final.tcl \
  flow/lib/extract.tcl flow/lib/repair.tcl flow/lib/trim.tcl flow/wheatear_mbg/eco.tcl))
$(eval $(call routed_stage,$(TOP),final,trim,wheatear_mbg,flow/lib/route.tcl flow/lib/final.tcl flow/lib/extract.tcl))

$(TOP)/final.gds: $(TOP)/final.odb $(QUAD)/final.gds scripts/def2gds.py
	$(call stream_gds,$(TOP),wheatear_mbg,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(KIT_GDS)/sg13g2_sram/lef/$(TOP_SRAM).lef $(QUAD)/views/beam_quad.lef,\
	  $(KIT_GDS)/sg13g2_sram/gds/$(TOP_SRAM).gds $(KIT_GDS)/sg13g2_sram/gds/$(QUAD_SRAM).gds $(QUAD)/final.gds)
	$(call logged,$(KLAYOUT) -r scripts/layout_image.py -rd layout=$(TOP)/final.def -rd width=1600 \
	  -rd png=$(TOP)/reports/final.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_GDS)/sg13g2_sram/lef/$(TOP_SRAM).lef $(QUAD)/views/beam_quad.lef",final_image)

# Floorplan and scan targets held against the placed levels
check-floorplan: $(QUAD)/place.odb
	python3 scripts/check_floorplan.py $(QUAD)/reports/place.txt $(wildcard $(TOP)/reports/place.txt)

FORCE:

# Every level to GDS and its views, then the sign-off command on each level and the project's own
# checks; it takes hours, so it runs outside CI
.PHONY: signoff
signoff: quad-gds quad-views top-gds
	@bash scripts/signoff_all.sh

# Checks run on every landing
.PHONY: ci
ci:
	@bash scripts/ci.sh

# Gate-level checks on the netlists, run by hand outside CI. GATE_STAGE=place points them at the placed
# netlists until routed ones exist.

GATE_STAGE ?= final
GATE_DIR := $(BUILD_DIR)/gate
QUAD_NETLIST ?= $(QUAD)/$(GATE_STAGE).v
TOP_NETLIST ?= $(TOP)/$(GATE_STAGE).v

.PHONY: scan-sim reset-sim netlist-latency scan-sim-bad reset-sim-bad netlist-latency-bad

scan-sim:
	python3 scripts/scan_flush.py --design beam_quad --netlist $(QUAD_NETLIST) \
	  --chains $(QUAD)/reports/scan_chains.txt --out $(GATE_DIR)/scan_quad
	python3 scripts/scan_flush.py --design wheatear_mbg --netlist $(TOP_NETLIST) --partition $(QUAD_NETLIST) \
	  --chains $(TOP)/reports/scan_chains.txt --partition-chains $(QUAD)/reports/scan_chains.txt --out $(GATE_DIR)/scan_top

reset-sim:
	python3 scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --partition $(QUAD_NETLIST) --out $(GATE_DIR)/reset

netlist-latency:
	python3 scripts/netlist_latency.py --netlist $(TOP_NETLIST) --partition $(QUAD_NETLIST) --out $(GATE_DIR)/latency

# Each check must reject a copy of the netlist with one fault put in by its script. Exit code 1 is a
# verdict, whereas 2 means the check could not run, which proves nothing.
scan-sim-bad:
	python3 scripts/scan_flush.py --design beam_quad --netlist $(QUAD_NETLIST) --bypass-one \
	  --chains $(QUAD)/reports/scan_chains.txt --out $(GATE_DIR)/scan_quad_bad; test $$? -eq 1

reset-sim-bad:
	python3 scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --partition $(QUAD_NETLIST) --open-input reg_ack \
	  --out $(GATE_DIR)/reset_bad; test $$? -eq 1

netlist-latency-bad:
	python3 scripts/netlist_latency.py --netlist $(TOP_NETLIST) --partition $(QUAD_NETLIST) --late-partition 3 \
	  --out $(GATE_DIR)/latency_bad; test $$? -eq 1

# Flat timing of the assembly and the level statistics. Both read the routed levels; for a run on
# the placed ones, use FLAT_TIMING_FLAGS="--estimate --ideal-clocks" and LEVEL_STATS_FLAGS with the
# place.odb paths.
FLAT_TIMING_FLAGS ?=
LEVEL_STATS_FLAGS ?=

.PHONY: flat-timing level-stats
flat-timing:
	python3 scripts/flat_timing.py $(FLAT_TIMING_FLAGS)

level-stats:
	python3 scripts/level_stats.py $(LEVEL_STATS_FLAGS)

# The partition's input slews for its slow and typical views, from the top's timing session of the routed top in the
# build folder; the table is committed, so name the top run it comes from: make view-slews VIEW_SLEWS_RUN=NAME
VIEW_SLEWS_RUN ?=
.PHONY: view-slews
view-slews:
	@test -n "$(VIEW_SLEWS_RUN)" || { echo "view-slews: name the top run with VIEW_SLEWS_RUN"; exit 1; }
	python3 scripts/view_slews.py --top-dir $(TOP) --quad-dir $(QUAD) --run "$(VIEW_SLEWS_RUN)"

# Hand-off views of both levels in one folder
include flow/handoff.mk

# Pictures of the routed levels for the records: fill and power grid left out, registers coloured by unit
.PHONY: pictures
pictures:
	@mkdir -p $(BUILD_DIR)/pictures
	$(KLAYOUT) -r scripts/level_picture.py -rd level=beam_quad -rd layout=$(QUAD)/final.def -rd width=800 \
	  -rd png=$(BUILD_DIR)/pictures/beam_quad_final.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_GDS)/sg13g2_sram/lef/$(QUAD_SRAM).lef"
	$(KLAYOUT) -r scripts/level_picture.py -rd level=wheatear_mbg -rd layout=$(TOP)/final.def -rd width=1600 \
	  -rd png=$(BUILD_DIR)/pictures/wheatear_mbg_final.png \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_GDS)/sg13g2_sram/lef/$(TOP_SRAM).lef $(QUAD)/views/beam_quad.lef"
