# txg_part: synthesis through global placement, and the floorplan check

PART_BUILD := build/part
PART_RTL := rtl/txg_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_FUNC_SDC := constraints/txg_part_func.sdc
FLOW_COMMON := flow/common/platform.tcl flow/common/open.tcl
PART_SETTINGS := flow/part/settings.tcl

YOSYS ?= yosys
OPENROAD ?= openroad

# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

# One OpenROAD session: script, log and environment. It prints its run time,
# and the log's end when it fails. The log takes the session's own output,
# which -log would leave unflushed when a script stops on an error. Every
# stage may write to the reports folder, which a build that starts from a
# checkpoint has not made.
part_openroad = mkdir -p $(dir $(2)) $(PART_BUILD)/reports && start=$$(date +%s) && \
  $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  && echo "$(1): $$(($$(date +%s) - start)) s" || (tail -n 30 $(2); exit 1)

.PHONY: part-synth part-floorplan part-place part-check part-check-bad part-cts part-route part-eco part-eco2 part-eco3 part-eco4 part-eco5 part-eco6 part-final part-views

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/scan_swap.odb
part-place: $(PART_BUILD)/place.odb $(PART_BUILD)/reports/layout.png
part-check: $(PART_BUILD)/check.ok
part-cts: $(PART_BUILD)/cts.odb
part-route: $(PART_BUILD)/detail_route.odb
part-eco: $(PART_BUILD)/eco.odb
part-eco2: $(PART_BUILD)/eco2.odb
part-eco3: $(PART_BUILD)/eco3.odb
part-eco4: $(PART_BUILD)/eco4.odb
part-eco5: $(PART_BUILD)/eco5.odb
part-eco6: $(PART_BUILD)/eco6.odb
part-final: $(PART_BUILD)/final/txg_part.odb $(PART_BUILD)/final/txg_part.gds $(PART_BUILD)/final/txg_part.png
part-views: $(PART_BUILD)/views/txg_part_ss.lib $(PART_BUILD)/views/txg_part_tt.lib $(PART_BUILD)/views/txg_part_ff.lib

PART_SUMS := $(PART_BUILD)/sums

# One routed database of the partition can be kept in the repository as a
# checkpoint (checkpoints/txg_part_STAGE.tar.xz, written by
# flow/common/checkpoint.sh) with the files that the next stages read beside
# it, the content sums of every source that the stages up to it read, and
# the tools' versions. PART_CHECKPOINT names the stage (detail_route, eco,
# eco2, eco2_slew, eco3, eco4, eco5 or eco6): the build takes that database
# instead of building synthesis through that stage, and stops if any of
# those sources or versions differs from the checkpoint's. With
# PART_CHECKPOINT= (empty) it builds every stage from synthesis, and
# make PART_CHECKPOINT= part-checkpoint-STAGE writes the checkpoint from it.
PART_CHECKPOINT ?= eco6
PART_CHECKPOINT_ARCHIVE := checkpoints/txg_part_$(PART_CHECKPOINT).tar.xz
PART_CHECKPOINT_STAGES := detail_route eco eco2 eco2_slew eco3 eco4 eco5 eco6
# The stages' sums in build order, and the last that each checkpoint's stage reads
PART_SUM_ORDER := synth floorplan pdn scan_swap global_place stitch place cts global_route detail_route extract \
  eco eco_route slew_swap eco_fix eco_fanout eco_hold
part_last_sum = $(or $(PART_LAST_SUM_$(1)),$(1))
PART_LAST_SUM_eco := eco_route
PART_LAST_SUM_eco2 := eco_route
PART_LAST_SUM_eco2_slew := slew_swap
PART_LAST_SUM_eco3 := slew_swap
PART_LAST_SUM_eco4 := eco_fix
PART_LAST_SUM_eco5 := eco_fanout
PART_LAST_SUM_eco6 := eco_hold
# Files that later steps read beside a checkpoint's database: at every stage
# the scan stitch's log, whose chain lengths the scan shift simulation
# compares, and after the second round its route's markers, which the third
# round's route reads.
PART_CHECKPOINT_FILES := $(PART_BUILD)/stitch.log
PART_CHECKPOINT_FILES_eco2 := $(PART_BUILD)/reports/eco2_route_drc.rpt
# $(call sums_upto,LAST,ORDER): the sums in ORDER up to and with LAST
sums_upto = $(firstword $(2))$(if $(filter $(1),$(firstword $(2))),, \
  $(call sums_upto,$(1),$(wordlist 2,$(words $(2)),$(2))))
define part_checkpoint
.PHONY: part-checkpoint-$(1)
part-checkpoint-$(1): $(PART_BUILD)/$(1).odb
	@[ -z "$(PART_CHECKPOINT)" ] || { echo "write a checkpoint with PART_CHECKPOINT= (empty)"; exit 1; }
	bash flow/common/checkpoint.sh pack checkpoints/txg_part_$(1).tar.xz $$< $(PART_CHECKPOINT_FILES) $(PART_CHECKPOINT_FILES_$(1)) -- \
	  $(foreach s,$(call sums_upto,$(call part_last_sum,$(1)),$(PART_SUM_ORDER)),$(PART_SUMS)/$(s).sum)
endef
$(foreach stage,$(PART_CHECKPOINT_STAGES),$(eval $(call part_checkpoint,$(stage))))
ifneq ($(PART_CHECKPOINT),)
ifeq ($(filter $(PART_CHECKPOINT),$(PART_CHECKPOINT_STAGES)),)
$(error PART_CHECKPOINT=$(PART_CHECKPOINT) is not one of $(PART_CHECKPOINT_STAGES))
endif
$(PART_BUILD)/$(PART_CHECKPOINT).odb: $(PART_CHECKPOINT_ARCHIVE) flow/common/checkpoint.sh
	bash flow/common/checkpoint.sh restore $(PART_CHECKPOINT_ARCHIVE) $@
endif

PART_PLACE_SOURCES := flow/part/layers.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) $(FLOW_COMMON)

$(eval $(call content_sum,$(PART_SUMS)/synth.sum,flow/common/synth.tcl flow/common/abc.script flow/common/platform.tcl $(PART_RTL)))
$(PART_BUILD)/synth.v: $(PART_SUMS)/synth.sum
	@mkdir -p $(PART_BUILD)
	start=$$(date +%s) && SYNTH_TOP=txg_part SYNTH_FILES="$(PART_RTL)" SYNTH_PERIOD=941 SYNTH_OUTPUT=$(PART_BUILD) \
	  $(YOSYS) -q -l $(PART_BUILD)/synth.log -c flow/common/synth.tcl && echo "synthesis: $$(($$(date +%s) - start)) s" \
	  || (grep -A3 "error" $(PART_BUILD)/synth.log | head -n 20; exit 1)
	@grep -E "cells$$|Chip area" $(PART_BUILD)/synth_stat.txt

# One OpenROAD stage: its script, the database it writes, the one it starts
# from, and its other sources
define part_stage
$$(eval $$(call content_sum,$(PART_SUMS)/$(2).sum,flow/part/$(1).tcl $(4)))
ifneq ($(2),$(PART_CHECKPOINT))
$(PART_BUILD)/$(2).odb: $(3) $(PART_SUMS)/$(2).sum
	$$(call part_openroad,flow/part/$(1).tcl,$(PART_BUILD)/$(2).log)
endif
endef

$(eval $(call part_stage,floorplan,floorplan,$(PART_BUILD)/synth.v,flow/part/pins.tcl $(PART_SETTINGS) $(FLOW_COMMON)))
$(eval $(call part_stage,pdn,pdn,$(PART_BUILD)/floorplan.odb,$(FLOW_COMMON)))
$(eval $(call part_stage,scan_swap,scan_swap,$(PART_BUILD)/pdn.odb,$(FLOW_COMMON)))
$(eval $(call part_stage,place,global_place,$(PART_BUILD)/scan_swap.odb,$(PART_PLACE_SOURCES)))
$(eval $(call part_stage,scan_stitch,stitch,$(PART_BUILD)/global_place.odb,flow/common/scan_nets.tcl $(PART_SETTINGS) \
  $(FLOW_COMMON)))
$(eval $(call part_stage,resize,place,$(PART_BUILD)/stitch.odb,$(PART_PLACE_SOURCES)))
$(eval $(call part_stage,cts,cts,$(PART_BUILD)/place.odb,flow/part/clock_arrivals.tcl $(PART_PLACE_SOURCES)))
$(eval $(call part_stage,global_route,global_route,$(PART_BUILD)/cts.odb,$(PART_PLACE_SOURCES)))
$(eval $(call part_stage,detail_route,detail_route,$(PART_BUILD)/global_route.odb,flow/part/layers.tcl $(PART_SETTINGS) $(FLOW_COMMON)))

# Placed timing at SS with the functional constraints, and the picture
$(PART_BUILD)/reports/layout.png: $(PART_BUILD)/place.odb flow/common/report.tcl $(PART_FUNC_SDC) $(FLOW_COMMON)
	$(call part_openroad,flow/common/report.tcl,$(PART_BUILD)/report.log,\
	  REPORT_DB=$(PART_BUILD)/place.odb REPORT_SDC=$(PART_FUNC_SDC) REPORT_DIR=$(PART_BUILD)/reports)
	@cat $(PART_BUILD)/reports/wns.txt $(PART_BUILD)/reports/tns.txt $(PART_BUILD)/reports/area.txt

# Floorplan and scan check on the placed design
$(PART_BUILD)/check.ok: $(PART_BUILD)/place.odb tests/floorplan/check_floorplan.tcl $(PART_SETTINGS) \
    signoff/txg_part.limits.toml
	@rm -f $@ $(PART_BUILD)/check.txt
	CHECK_DB=$(PART_BUILD)/place.odb CHECK_REPORT=$(PART_BUILD)/check.txt \
	  $(OPENROAD) -no_init -no_splash -exit -log $(PART_BUILD)/check.log tests/floorplan/check_floorplan.tcl \
	  > /dev/null; status=$$?; cat $(PART_BUILD)/check.txt; exit $$status
	@touch $@

# The check must fail on a placed design with one SRAM turned over, and must
# have run to its end to count.
part-check-bad: $(PART_BUILD)/place.odb tests/floorplan/check_floorplan.tcl tests/floorplan/rotate_sram.tcl
	@rm -f $(PART_BUILD)/bad/check.txt
	$(call part_openroad,tests/floorplan/rotate_sram.tcl,$(PART_BUILD)/bad/rotate.log)
	@if CHECK_DB=$(PART_BUILD)/bad/rotated.odb CHECK_REPORT=$(PART_BUILD)/bad/check.txt \
	  $(OPENROAD) -no_init -no_splash -exit -log $(PART_BUILD)/bad/check.log \
	  tests/floorplan/check_floorplan.tcl > /dev/null; then \
	  echo "check passed a rotated SRAM"; exit 1; fi
	@grep "FAIL sram" $(PART_BUILD)/bad/check.txt && grep -q "^checked:" $(PART_BUILD)/bad/check.txt

# Timing ECO rounds on the routed database, each with the parasitics of the
# route before it from a session of their own: clock splits, repairs and hold
# cells, with only the changed cells' nets routed again globally
# (ROUND_placed.odb), then the detailed route of every net along the kept
# guides (ROUND.odb). The first round (eco) starts from the detailed route,
# the second (eco2) from the first round's route.
# $(call part_eco_round,ROUND,FROM)
$(eval $(call content_sum,$(PART_SUMS)/extract.sum,flow/part/extract.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,$(PART_SUMS)/eco.sum,flow/part/eco.tcl flow/part/eco_open.tcl flow/common/slew_report.tcl flow/common/eco_repair.tcl flow/common/clock_split.tcl flow/part/layers.tcl \
  $(PART_SETTINGS) $(PART_FUNC_SDC) $(FLOW_COMMON)))
$(eval $(call content_sum,$(PART_SUMS)/eco_route.sum,flow/part/eco_route.tcl flow/common/eco_route.tcl flow/common/reroute.tcl \
  flow/part/layers.tcl $(PART_SETTINGS) $(FLOW_COMMON)))
define part_eco_round
$(PART_BUILD)/$(2).spef: $(PART_BUILD)/$(2).odb $(PART_SUMS)/extract.sum
	$$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_$(2).log,EXTRACT_FROM=$(2))
$(PART_BUILD)/$(1)_placed.odb: $(PART_BUILD)/$(2).odb $(PART_BUILD)/$(2).spef $(PART_SUMS)/eco.sum
	$$(call part_openroad,flow/part/eco.tcl,$(PART_BUILD)/$(1).log,ECO_FROM=$(2) ECO_NAME=$(1))
ifneq ($(1),$(PART_CHECKPOINT))
$(PART_BUILD)/$(1).odb: $(PART_BUILD)/$(1)_placed.odb $(PART_SUMS)/eco_route.sum
	$$(call part_openroad,flow/part/eco_route.tcl,$(PART_BUILD)/$(1)_route.log,ECO_NAME=$(1))
endif
endef
$(eval $(call part_eco_round,eco,detail_route))
$(eval $(call part_eco_round,eco2,eco))

# Setup and slew on the second round's route: cells on paths that miss setup
# and drivers of nets over the limit take the SLVT flavour, which keeps every
# wire (eco2_slew.odb)
$(PART_BUILD)/eco2.spef: $(PART_BUILD)/eco2.odb $(PART_SUMS)/extract.sum
	$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_eco2.log,EXTRACT_FROM=eco2)
$(eval $(call content_sum,$(PART_SUMS)/slew_swap.sum,flow/part/slew_swap.tcl flow/common/setup_swap.tcl flow/common/slew_report.tcl $(PART_FUNC_SDC) \
  $(FLOW_COMMON)))
ifneq ($(PART_CHECKPOINT),eco2_slew)
$(PART_BUILD)/eco2_slew.odb: $(PART_BUILD)/eco2.odb $(PART_BUILD)/eco2.spef $(PART_SUMS)/slew_swap.sum
	$(call part_openroad,flow/part/slew_swap.tcl,$(PART_BUILD)/eco2_slew.log,SLEW_FROM=eco2)
endif

# A third round on the slew swaps' parasitics (eco3): the same session as the
# others, for the few slew, setup and hold misses that the second round's
# route leaves, then the route of every net along the kept guides, after the
# nets at the second route's markers get a new global route
# (flow/part/eco_route.tcl with ECO_MARKERS)
$(PART_BUILD)/eco2_slew.spef: $(PART_BUILD)/eco2_slew.odb $(PART_SUMS)/extract.sum
	$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_eco2_slew.log,EXTRACT_FROM=eco2_slew)
ifneq ($(PART_CHECKPOINT),eco3)
$(PART_BUILD)/eco3_placed.odb: $(PART_BUILD)/eco2_slew.odb $(PART_BUILD)/eco2_slew.spef $(PART_SUMS)/eco.sum
	$(call part_openroad,flow/part/eco.tcl,$(PART_BUILD)/eco3.log,ECO_FROM=eco2_slew ECO_NAME=eco3)
$(PART_BUILD)/eco3.odb: $(PART_BUILD)/eco3_placed.odb $(PART_BUILD)/eco2.odb $(PART_SUMS)/eco_route.sum
	$(call part_openroad,flow/part/eco_route.tcl,$(PART_BUILD)/eco3_route.log,ECO_NAME=eco3 ECO_MARKERS=$(PART_BUILD)/reports/eco2_route_drc.rpt)
endif

# A fourth round (eco4) on the third round's route and extraction: the port
# registers' late clock cells to SLVT and a buffer at the far pins of nets
# over 300 ps, then setup sizing and hold cells (flow/part/eco_fix.tcl), and
# the route of every net along the kept guides
$(PART_BUILD)/eco3.spef: $(PART_BUILD)/eco3.odb $(PART_SUMS)/extract.sum
	$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_eco3.log,EXTRACT_FROM=eco3)
$(eval $(call content_sum,$(PART_SUMS)/eco_fix.sum,flow/part/eco_fix.tcl flow/part/eco_open.tcl flow/common/slew_report.tcl flow/common/eco_repair.tcl flow/part/layers.tcl \
  $(PART_SETTINGS) $(PART_FUNC_SDC) $(FLOW_COMMON)))
$(PART_BUILD)/eco4_placed.odb: $(PART_BUILD)/eco3.odb $(PART_BUILD)/eco3.spef $(PART_SUMS)/eco_fix.sum
	$(call part_openroad,flow/part/eco_fix.tcl,$(PART_BUILD)/eco4.log)
ifneq ($(PART_CHECKPOINT),eco4)
$(PART_BUILD)/eco4.odb: $(PART_BUILD)/eco4_placed.odb $(PART_SUMS)/eco_route.sum
	$(call part_openroad,flow/part/eco_route.tcl,$(PART_BUILD)/eco4_route.log,ECO_NAME=eco4)
endif

# A fifth round (eco5) on the fourth round's route and extraction: nets of 40
# loads or more with a pin over 200 ps split by place into groups of 24 behind
# buffers, drivers of pins over 250 ps sized, then setup sizing and hold cells
# (flow/part/eco_fanout.tcl), and the route of every net along the kept guides
$(PART_BUILD)/eco4.spef: $(PART_BUILD)/eco4.odb $(PART_SUMS)/extract.sum
	$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_eco4.log,EXTRACT_FROM=eco4)
$(eval $(call content_sum,$(PART_SUMS)/eco_fanout.sum,flow/part/eco_fanout.tcl flow/part/eco_open.tcl flow/common/slew_report.tcl flow/common/eco_repair.tcl flow/part/layers.tcl \
  $(PART_SETTINGS) $(PART_FUNC_SDC) $(FLOW_COMMON)))
$(PART_BUILD)/eco5_placed.odb: $(PART_BUILD)/eco4.odb $(PART_BUILD)/eco4.spef $(PART_SUMS)/eco_fanout.sum
	$(call part_openroad,flow/part/eco_fanout.tcl,$(PART_BUILD)/eco5.log)
ifneq ($(PART_CHECKPOINT),eco5)
$(PART_BUILD)/eco5.odb: $(PART_BUILD)/eco5_placed.odb $(PART_SUMS)/eco_route.sum
	$(call part_openroad,flow/part/eco_route.tcl,$(PART_BUILD)/eco5_route.log,ECO_NAME=eco5)
endif

# A sixth round (eco6) on the fifth round's route and extraction: hold cells
# at the load pins, and a route of only their nets with every other wire kept,
# in one session (flow/part/eco_hold.tcl)
$(PART_BUILD)/eco5.spef: $(PART_BUILD)/eco5.odb $(PART_SUMS)/extract.sum
	$(call part_openroad,flow/part/extract.tcl,$(PART_BUILD)/extract_eco5.log,EXTRACT_FROM=eco5)
$(eval $(call content_sum,$(PART_SUMS)/eco_hold.sum,flow/part/eco_hold.tcl flow/part/eco_open.tcl flow/common/slew_report.tcl flow/common/eco_repair.tcl \
  flow/common/eco_route.tcl flow/part/layers.tcl $(PART_SETTINGS) $(PART_FUNC_SDC) $(FLOW_COMMON)))
ifneq ($(PART_CHECKPOINT),eco6)
$(PART_BUILD)/eco6.odb: $(PART_BUILD)/eco5.odb $(PART_BUILD)/eco5.spef $(PART_SUMS)/eco_hold.sum
	$(call part_openroad,flow/part/eco_hold.tcl,$(PART_BUILD)/eco6.log)
endif

# Filler, final database, netlist and parasitics, from the sixth ECO round's
# route or, with PART_FINAL_FROM=detail_route, eco, eco2, eco2_slew, eco3,
# eco4 or eco5, from that stage. The choice is kept in a file of its own, so
# that a change of it reruns the stage.
PART_FINAL_FROM ?= eco6
$(eval $(call choice_file,$(PART_SUMS)/final_from.txt,$(PART_FINAL_FROM)))
$(PART_SUMS)/final.sum: $(PART_SUMS)/final_from.txt
$(eval $(call content_sum,$(PART_SUMS)/final.sum,flow/part/final.tcl $(FLOW_COMMON) $(PART_SUMS)/final_from.txt))
$(PART_BUILD)/final/txg_part.odb: $(PART_BUILD)/$(PART_FINAL_FROM).odb $(PART_SUMS)/final.sum
	$(call part_openroad,flow/part/final.tcl,$(PART_BUILD)/final.log,FINAL_FROM=$(PART_FINAL_FROM))

# Picture of the final layout, as committed in runs/txg_part_route.png
$(PART_BUILD)/final/txg_part.png: $(PART_BUILD)/final/txg_part.odb flow/part/image.tcl
	$(call part_openroad,flow/part/image.tcl,$(PART_BUILD)/final/image.log)

# Timing views, one corner a session, and the abstract with the slow one
PART_VIEW_SOURCES := flow/part/views.tcl flow/part/abstract.tcl $(PART_FUNC_SDC) flow/common/platform.tcl
$(eval $(call content_sum,$(PART_SUMS)/views.sum,$(PART_VIEW_SOURCES)))
$(PART_BUILD)/views/txg_part_%.lib: $(PART_BUILD)/final/txg_part.odb $(PART_SUMS)/views.sum
	$(call part_openroad,flow/part/views.tcl,$(PART_BUILD)/views/$*.log,VIEW_CORNER=$*)
$(PART_BUILD)/views/txg_part.lef: $(PART_BUILD)/views/txg_part_ss.lib

# GDS: the SRAMs have no layout in the platform and stay black boxes.
PART_PLATFORM := $(FLOW_HOME)/platforms/asap7
$(PART_BUILD)/final/txg_part.gds: $(PART_BUILD)/final/txg_part.odb flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $(PART_BUILD)/final/txg_part.def --top txg_part \
	  --tech $(PART_PLATFORM)/KLayout/asap7.lyt --lef $(PART_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PART_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(PART_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(PART_PLATFORM)/lef/fakeram_256x128.lef --black-box fakeram_256x128 \
	  --out $@ > $(PART_BUILD)/final/gds.log 2>&1 \
	  || (grep -v "^Warning" $(PART_BUILD)/final/gds.log | tail -n 20; exit 1)
