SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/flow
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/ramie_func.sdc
SDC_SHIFT ?= constraints/ramie_shift.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))
BLOCK_SETUP ?=

export BUILD_DIR := $(BUILD)
export THREADS RTL_FILES SDC_FUNC SDC_SHIFT BLOCK_SETUP
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
FLOW_COMMON := flow/setup.tcl $(BLOCK_SETUP) flow/lib/load.tcl flow/lib/timing.tcl

.PHONY: all synth floorplan scan global_place stitch place cts clock grt route dac_port eco gds views timing image check-floorplan ci-flow test signoff signoff-release signoff-clip clip clip-source clip-views trig trig-source trig-views signoff-trig ramie9-source ramie9 ramie9-place ramie9-ci-flow ramie9-views signoff-ramie9 prove-mutants prove-mutants-clip prove-mutants-ramie9 clean-flow skew-table chip-image compare-builds compare-release FORCE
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
# that an object was not found fails the stage; run_in names the build folder
define run_in
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(2): $(1)/logs/$(2).log"
	@start=$$(date +%s); status=0; $(3) > $(1)/logs/$(2).log 2>&1 || status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
	  if [ $$status -eq 0 ] && grep -E '^\[WARNING STA-[0-9]+\].*not found' $(1)/logs/$(2).log; then status=1; fi; \
	  if [ $$status -ne 0 ]; then tail -25 $(1)/logs/$(2).log; echo "$(2) failed"; exit 1; fi
endef
run = $(call run_in,$(BUILD),$(1),$(2))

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
$(BUILD)/global_place.md5: $(BUILD)/scan.odb flow/global_place.tcl flow/lib/pads.tcl flow/lib/clock.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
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
	$(call stream_seal_fill,$(BUILD))

# $(call stream_seal_fill,folder): final.def of the folder to its final.gds
define stream_seal_fill
	$(call run_in,$(1),stream,klayout -zz -r flow/stream.py -rd top=ramie_chip -rd def_file=$(1)/final.def \
	  -rd macros="$$(cat $(1)/final.macros)" -rd gds_file=$(1)/final_unsealed.gds)
	$(call run_in,$(1),sealring,PDK=ihp-sg13g2 KLAYOUT_PATH=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py -rd input=$(1)/final_unsealed.gds \
	  -rd output=$(1)/final_sealed.gds -rd width=$$(cat $(1)/final.die) -rd height=$$(cat $(1)/final.die))
	$(call run_in,$(1),fill,klayout -zz -r flow/fill.py -rd input=$(1)/final_sealed.gds -rd output=$(1)/final_filled.gds)
	@mv $(1)/final_filled.gds $(1)/final.gds
endef

# hand-off views: GDS, LEF, netlist and SDC, then Liberty and SPEF one corner a session
$(BUILD)/views.md5: $(BUILD)/final.gds flow/views.tcl flow/lib/extract.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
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

# every stage database of one build folder against another's, written as DEF
# (make compare-builds FIRST=build/flow SECOND=../other/build/flow). STAGES picks the
# stages and COMPARE_DIR takes the DEFs.
FIRST ?= $(BUILD)
SECOND ?=
compare-builds:
	bash scripts/compare_builds.sh $(FIRST) $(SECOND)

# the base, ECO 1, ECO 2 and the derivative of two whole builds (make compare-release SECOND_ROOT=../other/build)
SECOND_ROOT ?=
compare-release:
	@status=0; \
	  bash scripts/compare_builds.sh build/flow $(SECOND_ROOT)/flow || status=1; \
	  STAGES="clip_route final" bash scripts/compare_builds.sh build/clip $(SECOND_ROOT)/clip || status=1; \
	  STAGES="edited final" bash scripts/compare_builds.sh build/trig $(SECOND_ROOT)/trig || status=1; \
	  bash scripts/compare_builds.sh build/ramie9/flow $(SECOND_ROOT)/ramie9/flow || status=1; \
	  exit $$status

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

# ECO 1 of release 1.2: STATUS.OUTPUT_CLIPPED on the release 1.1 database. The patched
# sources are a copy, synthesised on their own; the cells that the change needs are taken
# from that netlist and placed and routed on the released final database.
CLIP ?= build/clip
CLIP_SOURCES := eco/patched_source.sh eco/clip_rtl.patch eco/clip_bench.patch design.json $(RTL_FILES) \
  $(sort $(wildcard tb/*.sv model/*.py tests/cases/*))
$(CLIP)/source.md5: $(CLIP_SOURCES) FORCE
	$(stamp)
$(CLIP)/src.md5: $(CLIP)/source.md5
	@mkdir -p $(@D)
	bash eco/patched_source.sh $(CLIP)/src clip_rtl clip_bench
	@cd $(CLIP) && find src -type f -not -path '*/__pycache__/*' | sort | xargs md5sum > src.md5.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
clip-source: $(CLIP)/src.md5

$(CLIP)/synth.md5: $(CLIP)/src.md5 flow/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(CLIP)/synth.v: $(CLIP)/synth.md5
	$(call run_in,$(CLIP),clip_synth,BUILD_DIR=$(CLIP) RTL_FILES="$$(ls $(CLIP)/src/rtl/*.sv | sort)" yosys -c flow/synth.tcl)

$(CLIP)/edits.md5: $(BUILD)/final.odb $(CLIP)/synth.v flow/write_netlist.tcl flow/flatten_netlist.tcl flow/patch_cells.py FORCE
	$(stamp)
$(CLIP)/edits.tcl: $(CLIP)/edits.md5
	$(call run_in,$(CLIP),release_netlist,DATABASE=$(BUILD)/final.odb NETLIST=$(CLIP)/release.v $(OPENROAD) flow/write_netlist.tcl)
	$(call run_in,$(CLIP),flatten_release,NETLIST=$(CLIP)/release.v JSON=$(CLIP)/release.json yosys -c flow/flatten_netlist.tcl)
	$(call run_in,$(CLIP),flatten_patched,NETLIST=$(CLIP)/synth.v JSON=$(CLIP)/patched.json yosys -c flow/flatten_netlist.tcl)
	$(call run_in,$(CLIP),patch_cells,python3 flow/patch_cells.py --liberty $$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --patched $(CLIP)/patched.json --database $(CLIP)/release.json --prefix clip --tcl $@ --report $(CLIP)/reports/clip_cells.rpt)
	@head -20 $(CLIP)/reports/clip_cells.rpt

# The check reads the routed ECO on extracted parasitics and gives a new cell the next
# drive strength where it misses the setup margin or a slew or capacitance limit. The ECO
# round then runs again with those sizes, up to three rounds.
$(CLIP)/eco.md5: $(BUILD)/final.odb $(CLIP)/edits.tcl flow/clip_eco.tcl flow/eco_check.tcl flow/lib/eco.tcl \
  flow/lib/extract.tcl flow/lib/routing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(CLIP)/final.def: $(CLIP)/eco.md5
	@rm -f $(CLIP)/resizes.tcl $(CLIP)/resizes_next.tcl $(CLIP)/final.odb
	@for round in 1 2 3; do \
	  echo "clip_eco round $$round: $(CLIP)/logs/clip_eco_$$round.log"; \
	  BUILD_DIR=$(CLIP) BASE_DB=$(BUILD)/final.odb EDITS=$(CLIP)/edits.tcl RESIZES=$(CLIP)/resizes.tcl \
	    $(OPENROAD) flow/clip_eco.tcl > $(CLIP)/logs/clip_eco_$$round.log 2>&1 || exit 1; \
	  BUILD_DIR=$(CLIP) ECO=clip CHECK_DB=$(CLIP)/clip_route.odb FINAL_DEF=$(CLIP)/final.def \
	    NEW_CELLS="clip_* *word_clipped* *u_output_clipped*" RESIZES_NEXT=$(CLIP)/resizes_next.tcl \
	    $(OPENROAD) flow/eco_check.tcl > $(CLIP)/logs/clip_check_$$round.log 2>&1 || exit 1; \
	  grep -hE '^(cells added|nets routed|register|repair resized|new pin)' \
	    $(CLIP)/logs/clip_eco_$$round.log $(CLIP)/logs/clip_check_$$round.log; \
	  if [ -f $(CLIP)/final.odb ]; then exit 0; fi; \
	  mv $(CLIP)/resizes_next.tcl $(CLIP)/resizes.tcl; \
	done; echo "the ECO check still resizes cells after three rounds"; exit 1

$(CLIP)/gds.md5: $(CLIP)/final.def flow/stream.py flow/fill.py FORCE
	$(stamp)
$(CLIP)/final.gds: $(CLIP)/gds.md5
	$(call stream_seal_fill,$(CLIP))
$(CLIP)/final.odb: $(CLIP)/final.gds
	@test -f $@

$(CLIP)/views.md5: $(CLIP)/final.gds flow/views.tcl flow/lib/extract.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(CLIP)/views/ramie_chip.lef: $(CLIP)/views.md5
	$(call run_in,$(CLIP),views,BUILD_DIR=$(CLIP) $(OPENROAD) flow/views.tcl)
	$(call run_in,$(CLIP),views_slow,BUILD_DIR=$(CLIP) CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run_in,$(CLIP),views_typ,BUILD_DIR=$(CLIP) CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run_in,$(CLIP),views_fast,BUILD_DIR=$(CLIP) CORNER=fast $(OPENROAD) flow/views.tcl)

clip: $(CLIP)/final.gds
clip-views: $(CLIP)/views/ramie_chip.lef

# ECO 2 of release 1.4: CONTROL.TRIG_FALLING in metal alone on ECO 1's final database.
# The patched copy is ECO 1's with the trigger patches on top. The gates that the change
# needs are mapped onto spare types, placed on the nearest free spares, and only the nets
# whose pins change are routed, with every other net held as it is.
TRIG ?= build/trig
TRIG_SOURCES := eco/trig_rtl.patch eco/trig_bench.patch $(CLIP_SOURCES)
$(TRIG)/source.md5: $(TRIG_SOURCES) FORCE
	$(stamp)
$(TRIG)/src.md5: $(TRIG)/source.md5
	@mkdir -p $(@D)
	bash eco/patched_source.sh $(TRIG)/src clip_rtl clip_bench trig_rtl trig_bench
	@cd $(TRIG) && find src -type f -not -path '*/__pycache__/*' | sort | xargs md5sum > src.md5.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
trig-source: $(TRIG)/src.md5

$(TRIG)/synth.md5: $(TRIG)/src.md5 flow/synth.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TRIG)/synth.v: $(TRIG)/synth.md5
	$(call run_in,$(TRIG),trig_synth,BUILD_DIR=$(TRIG) RTL_FILES="$$(ls $(TRIG)/src/rtl/*.sv | sort)" yosys -c flow/synth.tcl)

SPARE_GATES = $$(tclsh <<< 'source flow/setup.tcl; foreach {kind master tie} $$spare_cells {if {$$kind ni {diode flop}} {puts $$master}}' | sort -u)
$(TRIG)/edits.md5: $(CLIP)/final.odb $(TRIG)/synth.v flow/write_netlist.tcl flow/flatten_netlist.tcl flow/patch_cells.py \
  flow/spare_map.py flow/setup.tcl FORCE
	$(stamp)
$(TRIG)/edits.tcl: $(TRIG)/edits.md5
	$(call run_in,$(TRIG),eco1_netlist,DATABASE=$(CLIP)/final.odb NETLIST=$(TRIG)/release.v $(OPENROAD) flow/write_netlist.tcl)
	$(call run_in,$(TRIG),flatten_release,NETLIST=$(TRIG)/release.v JSON=$(TRIG)/release.json yosys -c flow/flatten_netlist.tcl)
	$(call run_in,$(TRIG),flatten_patched,NETLIST=$(TRIG)/synth.v JSON=$(TRIG)/patched.json yosys -c flow/flatten_netlist.tcl)
	$(call run_in,$(TRIG),patch_cells,python3 flow/patch_cells.py --liberty $$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --patched $(TRIG)/patched.json --database $(TRIG)/release.json --prefix trig --tcl $(TRIG)/patch_edits.tcl --report $(TRIG)/reports/trig_cells.rpt)
	$(call run_in,$(TRIG),spare_map,python3 flow/spare_map.py --edits $(TRIG)/patch_edits.tcl \
	  --liberty $$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --cells "$(SPARE_GATES)" \
	  --prefix trig --tcl $@ --report $(TRIG)/reports/trig_mapped.rpt)
	@cat $(TRIG)/reports/trig_mapped.rpt

$(TRIG)/eco.md5: $(CLIP)/final.odb $(TRIG)/edits.tcl flow/trig_eco.tcl flow/trig_route.tcl flow/trig_final.tcl \
  flow/eco_check.tcl flow/lib/eco.tcl flow/lib/extract.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(TRIG)/final.def: $(TRIG)/eco.md5
	$(call run_in,$(TRIG),trig_eco,BUILD_DIR=$(TRIG) BASE_DB=$(CLIP)/final.odb EDITS=$(TRIG)/edits.tcl $(OPENROAD) flow/trig_eco.tcl)
	@cat $(TRIG)/reports/trig_spares.rpt
	$(call run_in,$(TRIG),trig_route,BUILD_DIR=$(TRIG) $(OPENROAD) flow/trig_route.tcl)
	$(call run_in,$(TRIG),trig_final,BUILD_DIR=$(TRIG) $(OPENROAD) flow/trig_final.tcl)
	$(call run_in,$(TRIG),trig_check,BUILD_DIR=$(TRIG) ECO=trig CHECK_DB=$(TRIG)/final.odb $(OPENROAD) flow/eco_check.tcl)
	@grep -hE '^(changed net|nets rebuilt|session)' $(TRIG)/logs/trig_check.log $(TRIG)/logs/trig_final.log $(TRIG)/logs/trig_route.log

$(TRIG)/gds.md5: $(TRIG)/final.def flow/stream.py flow/fill.py FORCE
	$(stamp)
$(TRIG)/final.gds: $(TRIG)/gds.md5
	$(call stream_seal_fill,$(TRIG))
$(TRIG)/final.odb: $(TRIG)/final.gds
	@test -f $@

$(TRIG)/views.md5: $(TRIG)/final.gds flow/views.tcl flow/lib/extract.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(stamp)
$(TRIG)/views/ramie_chip.lef: $(TRIG)/views.md5
	$(call run_in,$(TRIG),views,BUILD_DIR=$(TRIG) $(OPENROAD) flow/views.tcl)
	$(call run_in,$(TRIG),views_slow,BUILD_DIR=$(TRIG) CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run_in,$(TRIG),views_typ,BUILD_DIR=$(TRIG) CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run_in,$(TRIG),views_fast,BUILD_DIR=$(TRIG) CORNER=fast $(OPENROAD) flow/views.tcl)

trig: $(TRIG)/final.gds
trig-views: $(TRIG)/views/ramie_chip.lef

# the nine-reflector derivative ramie9: release 1.4's product with both ECOs' patches on
# main's sources and LANES = 3, its bench that of ECO 2 with cases for three lanes
RAMIE9 ?= build/ramie9
$(RAMIE9)/source.md5: $(TRIG_SOURCES) FORCE
	$(stamp)
$(RAMIE9)/src.md5: $(RAMIE9)/source.md5
	@mkdir -p $(@D)
	bash eco/patched_source.sh --lanes 3 $(RAMIE9)/src clip_rtl clip_bench trig_rtl trig_bench
	@cd $(RAMIE9) && find src -type f -not -path '*/__pycache__/*' | sort | xargs md5sum > src.md5.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ramie9-source: $(RAMIE9)/src.md5

# the derivative's stages are the base's, run by a make of their own on its sources in
# its own folder, with its settings over the base's
RAMIE9_MAKE = $(MAKE) --no-print-directory BUILD=$(RAMIE9)/flow BLOCK_SETUP=flow/ramie9/setup.tcl \
  RTL_FILES="$$(ls $(RAMIE9)/src/rtl/*.sv | sort | tr '\n' ' ')"
ramie9-place: ramie9-source
	$(RAMIE9_MAKE) place timing check-floorplan
ramie9-ci-flow: ramie9-source
	$(RAMIE9_MAKE) ci-flow
ramie9: ramie9-source
	$(RAMIE9_MAKE) $(RAMIE9)/flow/final.gds
ramie9-views: ramie9
	$(RAMIE9_MAKE) $(RAMIE9)/flow/views/ramie_chip.lef

# proofs that the mutants check's survivors cannot be seen at their module's ports, for
# release 1.1, for the patched copy of release 1.2 and for the derivative's sources (outside
# CI, about 10 minutes each)
prove-mutants:
	bash scripts/prove_mutants.sh
prove-mutants-clip: clip-source
	OUT=build/checks_clip/prove_mutants RTL=$(CLIP)/src/rtl bash scripts/prove_mutants.sh
prove-mutants-ramie9: ramie9-source
	OUT=build/checks_ramie9/prove_mutants RTL=$(RAMIE9)/src/rtl bash scripts/prove_mutants.sh

# the test command that CI runs
test:
	bash tests/ci.sh

# the whole chip to GDS and its views, then the sign-off command and the project's checks
# (SIGNOFF_ARGS=--record writes runs/signoff.csv)
# Release 1.4 signs off the base and both ECOs. With make -j3 each sign-off runs while the
# next ECO is built from the database before it. The skew table and the picture come
# first: listed last, they were never made in route-12's run, since make starts nothing new
# once a sign-off run has failed.
SIGNOFF_ARGS ?=
signoff: doc/skew_table.rst runs/ramie_chip.png signoff-release signoff-clip signoff-trig signoff-ramie9
signoff-release: $(BUILD)/final.gds $(BUILD)/views/ramie_chip.lef
	@status=0; \
	  signoff run signoff/ramie.toml $(SIGNOFF_ARGS) || status=1; \
	  bash scripts/run_checks.sh $(BUILD)/final.odb || status=1; \
	  exit $$status
signoff-clip: $(CLIP)/final.gds $(CLIP)/views/ramie_chip.lef
	@status=0; \
	  signoff run signoff/ramie_clip.toml $(SIGNOFF_ARGS) || status=1; \
	  CHECK_LOGS=build/checks_clip FREEZE_DB=$(BUILD)/scan.odb bash scripts/run_checks.sh $(CLIP)/final.odb || status=1; \
	  exit $$status

signoff-trig: $(TRIG)/final.gds $(TRIG)/views/ramie_chip.lef
	@status=0; \
	  signoff run signoff/ramie_trig.toml $(SIGNOFF_ARGS) || status=1; \
	  CHECK_LOGS=build/checks_trig FREEZE_DB=$(BUILD)/scan.odb bash scripts/run_checks.sh $(TRIG)/final.odb || status=1; \
	  exit $$status

signoff-ramie9: ramie9-views doc/skew_table_ramie9.rst runs/ramie9_chip.png
	@status=0; \
	  signoff run signoff/ramie9.toml $(SIGNOFF_ARGS) || status=1; \
	  CHECK_LOGS=build/checks_ramie9 bash scripts/run_checks.sh $(RAMIE9)/flow/final.odb || status=1; \
	  exit $$status

# stamps are kept between runs, and a target whose recipe fails is deleted, since a
# recipe of several sessions (the views) writes its target in the first of them
.SECONDARY:
.DELETE_ON_ERROR:

clean-flow:
	rm -rf $(BUILD)

FORCE:

# final.tcl writes the database on its way to the GDS
$(BUILD)/final.odb: $(BUILD)/final.gds
	@test -f $@

# the skew table of the converter ports, a committed document, and the picture of the
# routed chip, both from the released database, which is ECO 2's (RELEASED=build/flow for
# the base); RUN_NAME names the run in the table (make doc/skew_table.rst RUN_NAME=route-5)
RELEASED ?= $(TRIG)
RUN_NAME ?=
$(RELEASED)/skew_table.md5: $(RELEASED)/final.odb scripts/skew_table.tcl scripts/timing_session.tcl flow/lib/extract.tcl $(SDC_FILES) flow/setup.tcl flow/lib/load.tcl FORCE
	$(stamp)
skew-table: doc/skew_table.rst
doc/skew_table.rst: $(RELEASED)/skew_table.md5
	$(call skew_table,$(RELEASED))

# $(call skew_table,folder,title): the table of the folder's final database
define skew_table
	$(call run_in,$(1),skew_table,DB=$(1)/final.odb RST=$@ RUN_NAME="$(RUN_NAME)" TITLE="$(2)" $(OPENROAD) scripts/skew_table.tcl)
	@grep -E '^(PASS|FAIL) skew_table' $(1)/logs/skew_table.log
endef

$(RELEASED)/chip_image.md5: $(RELEASED)/final.gds flow/chip_image.py FORCE
	$(stamp)
chip-image: runs/ramie_chip.png
runs/ramie_chip.png: $(RELEASED)/chip_image.md5
	$(call run_in,$(RELEASED),chip_image,klayout -zz -r flow/chip_image.py -rd gds=$(RELEASED)/final.gds -rd image=$@)

# the derivative's table and picture, from the top make only, since the derivative's own
# make builds these databases itself
ifneq ($(BUILD),$(RAMIE9)/flow)
$(RAMIE9)/flow/final.odb $(RAMIE9)/flow/final.gds: ramie9-views ;
$(RAMIE9)/flow/skew_table.md5: $(RAMIE9)/flow/final.odb scripts/skew_table.tcl scripts/timing_session.tcl flow/lib/extract.tcl \
  $(SDC_FILES) flow/setup.tcl flow/lib/load.tcl FORCE
	$(stamp)
doc/skew_table_ramie9.rst: $(RAMIE9)/flow/skew_table.md5
	$(call skew_table,$(RAMIE9)/flow,Ramie-9 skew table)
$(RAMIE9)/flow/chip_image.md5: $(RAMIE9)/flow/final.gds flow/chip_image.py FORCE
	$(stamp)
runs/ramie9_chip.png: $(RAMIE9)/flow/chip_image.md5
	$(call run_in,$(RAMIE9)/flow,chip_image,klayout -zz -r flow/chip_image.py -rd gds=$(RAMIE9)/flow/final.gds -rd image=$@)
endif
