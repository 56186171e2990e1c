SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/flow
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/ramie_func.sdc
SDC_SHIFT ?= constraints/ramie_shift.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))

export BUILD_DIR := $(BUILD)
export THREADS RTL_FILES SDC_FUNC SDC_SHIFT
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
FLOW_COMMON := flow/setup.tcl flow/lib/load.tcl flow/lib/timing.tcl

.PHONY: all synth floorplan scan global_place stitch place cts clock grt route dac_port eco gds views timing image check-floorplan ci-flow test signoff clean-flow skew-table chip-image FORCE
all: place timing check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb $(BUILD)/reports/cts_clock.rpt
clock: $(BUILD)/reports/cts_clock.rpt
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
dac_port: $(BUILD)/dac_port.odb
eco: $(BUILD)/eco_2.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/ramie_chip.lef
timing: $(BUILD)/reports/place_timing.rpt
image: runs/ramie_place.png

# A stage reruns when the content of its inputs changes. Each stamp holds the md5 sums of
# the inputs and is rewritten only when they differ, so dates alone never trigger a stage.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,log name,command): the stage's time goes to times.txt, and an STA warning
# that an object was not found fails the stage
define run
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); status=0; $(2) > $(BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt; \
	  if [ $$status -eq 0 ] && grep -E '^\[WARNING STA-[0-9]+\].*not found' $(BUILD)/logs/$(1).log; then status=1; fi; \
	  if [ $$status -ne 0 ]; then tail -25 $(BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; fi
endef

$(BUILD)/synth.md5: $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.md5
	$(call run,synth,yosys -c flow/synth.tcl)
	@cat $(BUILD)/reports/synth_cells.rpt

$(BUILD)/floorplan.md5: $(BUILD)/synth.v flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl flow/power_grid.tcl flow/lib/checks.tcl flow/lib/pads.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/scan.md5: $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.md5
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

# the flow leaves scan_en and test_mode free, so that shift paths are timed too
$(BUILD)/global_place.md5: $(BUILD)/scan.odb flow/global_place.tcl flow/lib/pads.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/global_place.odb: $(BUILD)/global_place.md5
	$(call run,global_place,TEST_PINS_FREE=1 $(OPENROAD) flow/global_place.tcl)

$(BUILD)/stitch.md5: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/lib/scan.tcl flow/lib/pads.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/stitch.odb: $(BUILD)/stitch.md5
	$(call run,stitch,$(OPENROAD) flow/scan_stitch.tcl)
	@grep '^scan chain' $(BUILD)/logs/stitch.log

$(BUILD)/place.md5: $(BUILD)/stitch.odb flow/place.tcl flow/lib/pads.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.md5
	$(call run,place,TEST_PINS_FREE=1 $(OPENROAD) flow/place.tcl)

$(BUILD)/cts.md5: $(BUILD)/place.odb flow/clock.tcl flow/lib/clock.tcl flow/lib/pads.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.md5
	$(call run,cts,TEST_PINS_FREE=1 $(OPENROAD) flow/clock.tcl)

# insertion and skew of every clock group, one corner a session
$(BUILD)/clock.md5: $(BUILD)/cts.odb flow/report_clock.tcl flow/lib/scan.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/reports/cts_clock.rpt: $(BUILD)/clock.md5
	$(call run,clock_slow,STAGE=cts CORNER=slow REPORT=$@.slow $(OPENROAD) flow/report_clock.tcl)
	$(call run,clock_fast,STAGE=cts CORNER=fast REPORT=$@.fast $(OPENROAD) flow/report_clock.tcl)
	@cat $@.slow $@.fast > $@
	@rm $@.slow $@.fast
	@cat $@

$(BUILD)/grt.md5: $(BUILD)/cts.odb flow/global_route.tcl flow/lib/pads.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/grt.odb: $(BUILD)/grt.md5
	$(call run,grt,TEST_PINS_FREE=1 $(OPENROAD) flow/global_route.tcl)

# detailed routing takes about an hour on 8 threads
$(BUILD)/route.md5: $(BUILD)/grt.odb flow/route.tcl flow/lib/routing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.md5
	$(call run,route,TEST_PINS_FREE=1 $(OPENROAD) flow/route.tcl)

# two rounds of repair on the extracted parasitics of the routed database, each routing every
# signal net again from the guides, since the detailed router stops with DRT-1010 on wires
# that it reads back at pad and SRAM pins
# The first round sees the nets that it changes without parasitics, so its repair reads
# optimistic (-0.125 ns against -0.460 ns once routed, trial on route-2). The second round
# starts from a full extraction.
# the DAC port rebuilt on the routed database: a driver in front of each pad, the launch
# and clock registers beside their gates on a branch of their own, and a delay for each
# dac_clk edge (runs/dac_window.rst)
DAC_PORT_INPUTS := flow/dac_port.tcl flow/lib/pads.tcl flow/lib/clock.tcl flow/lib/routing.tcl $(FLOW_COMMON)
$(BUILD)/dac_port.md5: $(BUILD)/route.odb $(DAC_PORT_INPUTS) FORCE
	$(stamp)
$(BUILD)/dac_port.odb: $(BUILD)/dac_port.md5
	$(call run,dac_port,ECO_SOURCE=route ECO_TARGET=dac_port $(OPENROAD) flow/dac_port.tcl)

ECO_INPUTS := flow/eco.tcl flow/lib/pads.tcl flow/lib/extract.tcl flow/lib/routing.tcl $(SDC_FILES) $(FLOW_COMMON)
$(BUILD)/eco_1.md5: $(BUILD)/dac_port.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco_1.odb: $(BUILD)/eco_1.md5
	$(call run,eco_1,ECO_SOURCE=dac_port ECO_TARGET=eco_1 TEST_PINS_FREE=1 $(OPENROAD) flow/eco.tcl)

$(BUILD)/eco_2.md5: $(BUILD)/eco_1.odb $(ECO_INPUTS) FORCE
	$(stamp)
$(BUILD)/eco_2.odb: $(BUILD)/eco_2.md5
	$(call run,eco_2,ECO_SOURCE=eco_1 ECO_TARGET=eco_2 TEST_PINS_FREE=1 $(OPENROAD) flow/eco.tcl)

# final database, then the GDS with the kit's cells, its seal ring and a tiled fill
# The kit's filler.py had not finished its Activ and GatPoly step on this die after five
# minutes and 15 GB, so the fill is the project's own (flow/fill.py).
# any signal net that the eco rounds left without a wire is routed
$(BUILD)/open_nets.md5: $(BUILD)/eco_2.odb flow/open_nets.tcl flow/lib/routing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/open_nets.odb: $(BUILD)/open_nets.md5
	$(call run,open_nets,$(OPENROAD) flow/open_nets.tcl)

$(BUILD)/final.md5: $(BUILD)/open_nets.odb flow/final.tcl flow/stream.py flow/fill.py $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/final.md5
	$(call run,final,$(OPENROAD) flow/final.tcl)
	$(call run,stream,klayout -zz -r flow/stream.py -rd top=ramie_chip -rd def_file=$(BUILD)/final.def \
	  -rd macros="$$(cat $(BUILD)/final.macros)" -rd gds_file=$(BUILD)/final_unsealed.gds)
	$(call run,sealring,PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py -rd input=$(BUILD)/final_unsealed.gds \
	  -rd output=$(BUILD)/final_sealed.gds -rd width=$$(cat $(BUILD)/final.die) -rd height=$$(cat $(BUILD)/final.die))
	$(call run,fill,klayout -zz -r flow/fill.py -rd input=$(BUILD)/final_sealed.gds -rd output=$(BUILD)/final_filled.gds)
	@mv $(BUILD)/final_filled.gds $@

# hand-off views: GDS, LEF, netlist and SDC, then Liberty and SPEF one corner a session
$(BUILD)/views.md5: $(BUILD)/final.gds flow/views.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/views/ramie_chip.lef: $(BUILD)/views.md5
	$(call run,views,$(OPENROAD) flow/views.tcl)
	$(call run,views_slow,CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_typ,CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,CORNER=fast $(OPENROAD) flow/views.tcl)

# each mode as sign-off reads it, after any stage: make build/flow/reports/route_timing.rpt
$(BUILD)/timing_%.md5: $(BUILD)/%.odb flow/report_timing.tcl flow/lib/extract.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/reports/%_timing.rpt: $(BUILD)/timing_%.md5
	@rm -f $@.new
	$(call run,timing_$*_func,STAGE=$* MODE=func REPORT=$@.new $(OPENROAD) flow/report_timing.tcl)
	$(call run,timing_$*_shift,STAGE=$* MODE=shift REPORT=$@.new $(OPENROAD) flow/report_timing.tcl)
	@mv $@.new $@
	@cat $@

check-floorplan: $(BUILD)/place.odb
	$(call run,check_floorplan,STAGE=place $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(BUILD)/logs/check_floorplan.log

$(BUILD)/image.md5: $(BUILD)/place.odb flow/layout_boxes.tcl flow/layout_image.py FORCE
	$(stamp)
runs/ramie_place.png: $(BUILD)/image.md5
	@mkdir -p $(@D)
	$(call run,layout_boxes,STAGE=place $(OPENROAD) flow/layout_boxes.tcl)
	$(call run,image,klayout -zz -r flow/layout_image.py -rd boxes=$(BUILD)/place.boxes -rd image=$@)

# through global placement and scan stitching: unconstrained endpoints, constraints that
# match nothing, illegal macros, open supply pins and broken chains fail it
ci-flow: $(BUILD)/stitch.odb flow/ci_checks.tcl flow/lib/checks.tcl flow/lib/pads.tcl flow/lib/scan.tcl scripts/check_floorplan.tcl
	$(call run,ci_func,STAGE=stitch MODE=func $(OPENROAD) flow/ci_checks.tcl)
	$(call run,ci_shift,STAGE=stitch MODE=shift $(OPENROAD) flow/ci_checks.tcl)
	$(call run,ci_check_floorplan,STAGE=stitch LEGALIZE=1 $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(BUILD)/logs/ci_check_floorplan.log

# the test command that CI runs
test:
	bash tests/ci.sh

# the whole chip to GDS and its views, then the sign-off command and the project's checks
# (SIGNOFF_ARGS=--record writes runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds $(BUILD)/views/ramie_chip.lef
	@status=0; \
	  signoff run signoff/ramie.toml $(SIGNOFF_ARGS) || status=1; \
	  bash scripts/run_checks.sh $(BUILD)/final.odb || status=1; \
	  exit $$status

# stamps are kept between runs
.SECONDARY:

clean-flow:
	rm -rf $(BUILD)

FORCE:

# final.tcl writes the database on its way to the GDS
$(BUILD)/final.odb: $(BUILD)/final.gds
	@test -f $@

# the skew table of the converter ports, a committed document, from the final database;
# RUN_NAME names the run in it (make doc/skew_table.rst RUN_NAME=route-5)
RUN_NAME ?=
$(BUILD)/skew_table.md5: $(BUILD)/final.odb scripts/skew_table.tcl scripts/timing_session.tcl $(SDC_FILES) flow/setup.tcl flow/lib/load.tcl FORCE
	$(stamp)
skew-table: doc/skew_table.rst
doc/skew_table.rst: $(BUILD)/skew_table.md5
	$(call run,skew_table,DB=$(BUILD)/final.odb RST=$@ RUN_NAME="$(RUN_NAME)" $(OPENROAD) scripts/skew_table.tcl)
	@grep -E '^(PASS|FAIL) skew_table' $(BUILD)/logs/skew_table.log

# picture of the routed chip, drawn from its GDS
$(BUILD)/chip_image.md5: $(BUILD)/final.gds flow/chip_image.py FORCE
	$(stamp)
chip-image: runs/ramie_chip.png
runs/ramie_chip.png: $(BUILD)/chip_image.md5
	$(call run,chip_image,klayout -zz -r flow/chip_image.py -rd gds=$(BUILD)/final.gds -rd image=$@)
