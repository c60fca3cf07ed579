# txg_top from synthesis to GDS, with the four partitions as hardened blocks

TOP_BUILD := build/top
TOP_RTL := rtl/txg_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) rtl/top/txg_top.sv
TOP_SDC := constraints/txg_top_func.sdc
TOP_PERIOD := 941
TOP_COMMON := flow/common/platform.tcl flow/common/open.tcl
TOP_TIME = /usr/bin/time -f '%e s, %M kB' -o $(1)/runtime.txt

# Partition views: the partition flow's own once it has written all three,
# else the provisional LEF and Liberty that we build from its floorplan or its
# planned outline (build/top/partition/txg_part.lef, .lib and _ff.lib). The top reads
# copies, which change only when a view's content does. Make never builds the
# partition from here, and the partition flow can rewrite its floorplan
# without rebuilding the top for nothing.
PART_VIEWS := build/part/views
TOP_PART_FLOORPLAN := $(firstword $(wildcard build/part/pdn.odb build/part/floorplan.odb) build/part/floorplan.odb)
TOP_VIEWS := $(TOP_BUILD)/partition/views
TOP_PART_LEF := $(TOP_VIEWS)/txg_part.lef
TOP_PART_LIB := $(TOP_VIEWS)/txg_part_ss.lib
TOP_PART_LIB_FAST := $(TOP_VIEWS)/txg_part_ff.lib
TOP_PART_VIEWS := $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_PART_LIB_FAST)
TOP_PART_GDS := $(TOP_VIEWS)/txg_part.gds

# One OpenROAD session of a stage: its script, log and run time in the stage's folder
TOP_ENV = FLOW_DIR=flow TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) PART_LEF=$(TOP_PART_LEF) \
  PART_LIB=$(TOP_PART_LIB) PART_LIB_FAST=$(TOP_PART_LIB_FAST) FINAL_FROM=$(TOP_FINAL_FROM)
top_stage = $(call top_run,$(1),$(1),)
# $(call top_run,FOLDER,SCRIPT,ENVIRONMENT): a script run into a stage folder
top_run = mkdir -p $(TOP_BUILD)/$(1) && $(TOP_ENV) $(3) $(call TOP_TIME,$(TOP_BUILD)/$(1)) \
  openroad -no_init -no_splash -exit flow/top/$(2).tcl > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
  || (tail -n 30 $(TOP_BUILD)/$(1)/$(1).log; exit 1)

.PHONY: top-abstract top-synth top-floorplan top-scan-swap top-global-place top-scan-stitch top-place \
  top-cts top-global-route top-detail-route top-eco top-eco-route top-branch-swap top-eco2 top-eco2-route \
  top-vt-swap top-eco3 top-eco3-route top-vt-swap3 top-eco4 top-eco4-route top-vt-swap4 top-eco5 top-eco5-route top-vt-swap5 top-final top-gds top

top-abstract: $(TOP_PART_VIEWS)
top-synth: $(TOP_BUILD)/synth/txg_top.v
top-floorplan: $(TOP_BUILD)/floorplan/txg_top.odb
top-scan-swap: $(TOP_BUILD)/scan_swap/txg_top.odb
top-global-place: $(TOP_BUILD)/global_place/txg_top.odb
top-scan-stitch: $(TOP_BUILD)/scan_stitch/txg_top.odb
top-place: $(TOP_BUILD)/place/txg_top.odb $(TOP_BUILD)/place/txg_top.png
top-cts: $(TOP_BUILD)/cts/txg_top.odb
top-global-route: $(TOP_BUILD)/global_route/txg_top.odb
top-detail-route: $(TOP_BUILD)/detail_route/txg_top.odb
top-eco: $(TOP_BUILD)/eco/txg_top.odb
top-eco-route: $(TOP_BUILD)/eco_route/txg_top.odb
top-branch-swap: $(TOP_BUILD)/branch_swap/txg_top.odb
top-eco2: $(TOP_BUILD)/eco2/txg_top.odb
top-eco2-route: $(TOP_BUILD)/eco2_route/txg_top.odb
top-vt-swap: $(TOP_BUILD)/vt_swap/txg_top.odb
top-eco3: $(TOP_BUILD)/eco3/txg_top.odb
top-eco3-route: $(TOP_BUILD)/eco3_route/txg_top.odb
top-vt-swap3: $(TOP_BUILD)/vt_swap3/txg_top.odb
top-eco4: $(TOP_BUILD)/eco4/txg_top.odb
top-eco4-route: $(TOP_BUILD)/eco4_route/txg_top.odb
top-vt-swap4: $(TOP_BUILD)/vt_swap4/txg_top.odb
top-eco5: $(TOP_BUILD)/eco5/txg_top.odb
top-eco5-route: $(TOP_BUILD)/eco5_route/txg_top.odb
top-vt-swap5: $(TOP_BUILD)/vt_swap5/txg_top.odb
top-final: $(TOP_BUILD)/final/txg_top.odb $(TOP_BUILD)/final/txg_top.png
top-gds: $(TOP_BUILD)/final/txg_top.gds
top: top-final top-gds

$(TOP_PART_VIEWS): $(TOP_VIEWS)/views.stamp ;

# Runs every time: the copies change only when a view's content does.
$(TOP_VIEWS)/views.stamp: always
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/partition/new
	rm -f $(TOP_BUILD)/partition/new/*
	if [ -f $(PART_VIEWS)/txg_part.lef -a -f $(PART_VIEWS)/txg_part_ss.lib -a -f $(PART_VIEWS)/txg_part_ff.lib ]; then \
	  cp $(PART_VIEWS)/txg_part.lef $(PART_VIEWS)/txg_part_ss.lib $(PART_VIEWS)/txg_part_ff.lib $(TOP_BUILD)/partition/new; \
	else \
	  FLOW_DIR=flow ABSTRACT_OUTPUT=$(TOP_BUILD)/partition/new PART_FLOORPLAN=$(TOP_PART_FLOORPLAN) \
	    $(call TOP_TIME,$(TOP_BUILD)/partition) \
	    openroad -no_init -no_splash -exit flow/top/partition_abstract.tcl > $(TOP_BUILD)/partition/abstract.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/partition/abstract.log; exit 1; }; \
	  for view in txg_part.lef txg_part.lib txg_part_ff.lib; do \
	    cmp -s $(TOP_BUILD)/partition/new/$$view $(TOP_BUILD)/partition/$$view \
	      || cp $(TOP_BUILD)/partition/new/$$view $(TOP_BUILD)/partition/$$view; \
	  done; \
	  cp $(TOP_BUILD)/partition/new/txg_part.lib $(TOP_BUILD)/partition/new/txg_part_ss.lib; \
	fi
	for view in txg_part.lef txg_part_ss.lib txg_part_ff.lib; do \
	  cmp -s $(TOP_BUILD)/partition/new/$$view $(TOP_VIEWS)/$$view \
	    || cp $(TOP_BUILD)/partition/new/$$view $(TOP_VIEWS)/$$view; \
	done
	touch $@

$(TOP_PART_GDS): always
	@test -f build/part/final/txg_part.gds || { echo "build/part/final/txg_part.gds: the partition has no GDS yet"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	cmp -s build/part/final/txg_part.gds $@ || cp build/part/final/txg_part.gds $@

# Stages rerun when their sources change in content (mk/sums.mk). A sum that
# covers a partition view is taken once the view is in place.
TOP_SUMS := $(TOP_BUILD)/sums
define top_sum
$$(eval $$(call content_sum,$(TOP_SUMS)/$(1).sum,$(2)))
$(TOP_SUMS)/$(1).sum: $(filter $(TOP_PART_VIEWS) $(TOP_PART_GDS),$(2))
endef

# A routed database of the top can be kept in the repository as a checkpoint
# (checkpoints/txg_top_STAGE.tar.xz, flow/common/checkpoint.sh), with the
# content sums of every source that the stages up to it read, the partition
# views' copies among them, and the tools' versions. TOP_CHECKPOINT names the
# stage (detail_route, eco_route, branch_swap, eco2_route, vt_swap,
# eco3_route, vt_swap3, eco4_route, vt_swap4, eco5_route or vt_swap5): the
# build takes that database instead of building synthesis through that
# stage, and stops if any of those sources or versions differs from the
# checkpoint's. It is empty by default, and
# make top-checkpoint-STAGE writes a checkpoint from a build.
TOP_CHECKPOINT ?=
TOP_CHECKPOINT_ARCHIVE := checkpoints/txg_top_$(TOP_CHECKPOINT).tar.xz
TOP_CHECKPOINT_STAGES := detail_route eco_route branch_swap eco2_route vt_swap eco3_route vt_swap3 eco4_route \
  vt_swap4 eco5_route vt_swap5
# The stages' sums in build order; a flavour swap after the second reads the
# vt_swap sum, which comes before it.
TOP_SUM_ORDER := synth floorplan scan_swap global_place scan_stitch place cts global_route detail_route extract \
  eco eco_route branch_swap eco2 eco2_route vt_swap eco3 eco3_route eco4 eco4_route eco5 eco5_route
top_last_sum = $(if $(filter vt_swap3 vt_swap4 vt_swap5,$(1)),$(patsubst vt_swap%,eco%_route,$(1)),$(1))
# The scan stitch's chain table, which the scan shift simulation compares,
# goes beside every checkpoint's database.
TOP_CHECKPOINT_FILES := $(TOP_BUILD)/scan_chains.rpt
define top_checkpoint
.PHONY: top-checkpoint-$(1)
top-checkpoint-$(1): $(TOP_BUILD)/$(1)/txg_top.odb
	@[ -z "$(TOP_CHECKPOINT)" ] || { echo "write a checkpoint with TOP_CHECKPOINT= (empty)"; exit 1; }
	bash flow/common/checkpoint.sh pack checkpoints/txg_top_$(1).tar.xz $$< $(TOP_CHECKPOINT_FILES) -- \
	  $(foreach s,$(call sums_upto,$(call top_last_sum,$(1)),$(TOP_SUM_ORDER)),$(TOP_SUMS)/$(s).sum)
endef
$(foreach stage,$(TOP_CHECKPOINT_STAGES),$(eval $(call top_checkpoint,$(stage))))
ifneq ($(TOP_CHECKPOINT),)
ifeq ($(filter $(TOP_CHECKPOINT),$(TOP_CHECKPOINT_STAGES)),)
$(error TOP_CHECKPOINT=$(TOP_CHECKPOINT) is not one of $(TOP_CHECKPOINT_STAGES))
endif
$(TOP_BUILD)/$(TOP_CHECKPOINT)/txg_top.odb: $(TOP_CHECKPOINT_ARCHIVE) flow/common/checkpoint.sh $(TOP_PART_VIEWS)
	bash flow/common/checkpoint.sh restore $(TOP_CHECKPOINT_ARCHIVE) $@
endif

# The partition's Liberty view declares txg_part, so each instance stays a black box.
$(eval $(call top_sum,synth,$(TOP_RTL) $(TOP_PART_LIB) flow/common/synth.tcl flow/common/abc.script \
  flow/common/platform.tcl))
$(TOP_BUILD)/synth/txg_top.v: $(TOP_SUMS)/synth.sum
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=txg_top SYNTH_OUTPUT=$(TOP_BUILD)/synth SYNTH_BLOCK_LIBS=$(TOP_PART_LIB) \
	  SYNTH_PERIOD=$(TOP_PERIOD) SYNTH_FILES="$(TOP_RTL)" \
	  $(call TOP_TIME,$(TOP_BUILD)/synth) \
	  yosys -c flow/common/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/synth/synth.log; exit 1)
	mv $(TOP_BUILD)/synth/synth.v $@

# One OpenROAD stage: its name, the file it starts from, and its sources
# besides its own script, the views and the platform
TOP_STAGE_COMMON := $(TOP_PART_VIEWS) $(TOP_COMMON)
define top_openroad_stage
$$(eval $$(call top_sum,$(1),flow/top/$(1).tcl $(3) $(TOP_STAGE_COMMON)))
ifneq ($(1),$(TOP_CHECKPOINT))
$(TOP_BUILD)/$(1)/txg_top.odb: $(2) $(TOP_SUMS)/$(1).sum
	$$(call top_stage,$(1))
endif
endef

TOP_REPORT := flow/top/stage_report.tcl
$(eval $(call top_openroad_stage,floorplan,$(TOP_BUILD)/synth/txg_top.v,flow/top/pdn.tcl flow/top/pins.tcl \
  flow/top/regions.tcl))
$(eval $(call top_openroad_stage,scan_swap,$(TOP_BUILD)/floorplan/txg_top.odb,))
$(eval $(call top_openroad_stage,global_place,$(TOP_BUILD)/scan_swap/txg_top.odb,flow/top/pins.tcl \
  flow/top/partition_latency.tcl $(TOP_REPORT) $(TOP_SDC)))
$(eval $(call top_openroad_stage,scan_stitch,$(TOP_BUILD)/global_place/txg_top.odb,flow/common/scan_nets.tcl))
$(eval $(call top_openroad_stage,place,$(TOP_BUILD)/scan_stitch/txg_top.odb,flow/top/fences.tcl \
  flow/top/partition_latency.tcl $(TOP_REPORT) $(TOP_SDC)))
$(eval $(call top_openroad_stage,cts,$(TOP_BUILD)/place/txg_top.odb,flow/top/corners.tcl flow/top/fences.tcl \
  flow/top/partition_latency.tcl $(TOP_REPORT) $(TOP_SDC)))
$(eval $(call top_openroad_stage,global_route,$(TOP_BUILD)/cts/txg_top.odb,flow/top/corners.tcl \
  flow/top/fences.tcl flow/top/partition_latency.tcl $(TOP_REPORT) $(TOP_SDC)))
$(eval $(call top_openroad_stage,detail_route,$(TOP_BUILD)/global_route/txg_top.odb,flow/top/corners.tcl))

# Timing ECO rounds on the routed database, each with its parasitics from a
# session of their own (extract/FROM.spef): pins, clocks and repairs, with
# only the changed cells' nets routed again globally (ROUND), then the
# detailed route of every net along the kept guides (ROUND_route). The first
# round (eco) starts from the detailed route, the second (eco2) from the
# first round's route, the third (eco3) from the flavour swaps below, the
# fourth (eco4) from the same swaps on the third round's route, and the fifth
# (eco5) from them on the fourth's.
$(eval $(call top_sum,extract,flow/top/extract.tcl $(TOP_COMMON)))
$(TOP_BUILD)/extract/%.spef: $(TOP_BUILD)/%/txg_top.odb $(TOP_SUMS)/extract.sum
	$(call top_run,extract,extract,EXTRACT_FROM=$*)
# $(call top_eco_round,ROUND,FROM)
define top_eco_round
$$(eval $$(call top_sum,$(1),flow/top/eco.tcl flow/top/corners.tcl flow/top/fences.tcl flow/top/partition_latency.tcl \
  flow/common/eco_repair.tcl flow/common/slew_report.tcl flow/common/clock_split.tcl flow/top/buffer_edit.tcl flow/top/late_leaves.tcl $(TOP_SDC) \
  $(TOP_STAGE_COMMON)))
$(TOP_BUILD)/$(1)/txg_top.odb: $(TOP_BUILD)/$(2)/txg_top.odb $(TOP_BUILD)/extract/$(2).spef $(TOP_SUMS)/$(1).sum
	$$(call top_run,$(1),eco,ECO_FROM=$(2) ECO_NAME=$(1))
$$(eval $$(call top_sum,$(1)_route,flow/top/eco_route.tcl flow/top/corners.tcl flow/common/eco_route.tcl \
  flow/common/reroute.tcl $(TOP_STAGE_COMMON)))
ifneq ($(1)_route,$(TOP_CHECKPOINT))
$(TOP_BUILD)/$(1)_route/txg_top.odb: $(TOP_BUILD)/$(1)/txg_top.odb $(TOP_SUMS)/$(1)_route.sum
	$$(call top_run,$(1)_route,eco_route,ECO_NAME=$(1))
endif
endef
$(eval $(call top_eco_round,eco,detail_route))
# The partitions' clock branch balanced by flavour on the first round's route
# (branch_swap), which keeps every wire; the second round starts from it.
$(eval $(call top_sum,branch_swap,flow/top/branch_swap.tcl flow/top/corners.tcl flow/top/partition_latency.tcl \
  flow/common/eco_repair.tcl flow/common/slew_report.tcl flow/top/buffer_edit.tcl $(TOP_SDC) $(TOP_STAGE_COMMON)))
ifneq ($(TOP_CHECKPOINT),branch_swap)
$(TOP_BUILD)/branch_swap/txg_top.odb: $(TOP_BUILD)/eco_route/txg_top.odb $(TOP_BUILD)/extract/eco_route.spef \
    $(TOP_SUMS)/branch_swap.sum
	$(call top_run,branch_swap,branch_swap,SWAP_FROM=eco_route)
endif
$(eval $(call top_eco_round,eco2,branch_swap))
# Flavour swaps on the second round's route: cells on paths that miss setup,
# and drivers of nets over the slew limit, take the SLVT flavour, which keeps
# every wire (vt_swap)
$(eval $(call top_sum,vt_swap,flow/top/vt_swap.tcl flow/common/setup_swap.tcl flow/common/slew_report.tcl flow/top/corners.tcl $(TOP_SDC) \
  $(TOP_STAGE_COMMON)))
ifneq ($(TOP_CHECKPOINT),vt_swap)
$(TOP_BUILD)/vt_swap/txg_top.odb: $(TOP_BUILD)/eco2_route/txg_top.odb $(TOP_BUILD)/extract/eco2_route.spef \
    $(TOP_SUMS)/vt_swap.sum
	$(call top_run,vt_swap,vt_swap,SWAP_FROM=eco2_route SWAP_NAME=vt_swap)
endif
$(eval $(call top_eco_round,eco3,vt_swap))
# The same swaps on the third round's route (vt_swap3)
ifneq ($(TOP_CHECKPOINT),vt_swap3)
$(TOP_BUILD)/vt_swap3/txg_top.odb: $(TOP_BUILD)/eco3_route/txg_top.odb $(TOP_BUILD)/extract/eco3_route.spef \
    $(TOP_SUMS)/vt_swap.sum
	$(call top_run,vt_swap3,vt_swap,SWAP_FROM=eco3_route SWAP_NAME=vt_swap3)
endif
# A fourth round on those swaps (eco4: late port registers onto a nearer
# leaf), and the swaps again on its route (vt_swap4)
$(eval $(call top_eco_round,eco4,vt_swap3))
ifneq ($(TOP_CHECKPOINT),vt_swap4)
$(TOP_BUILD)/vt_swap4/txg_top.odb: $(TOP_BUILD)/eco4_route/txg_top.odb $(TOP_BUILD)/extract/eco4_route.spef \
    $(TOP_SUMS)/vt_swap.sum
	$(call top_run,vt_swap4,vt_swap,SWAP_FROM=eco4_route SWAP_NAME=vt_swap4)
endif
# A fifth round on those swaps (eco5: long clock wires take the tree's rule
# of double spacing), and the swaps again on its route (vt_swap5)
$(eval $(call top_eco_round,eco5,vt_swap4))
ifneq ($(TOP_CHECKPOINT),vt_swap5)
$(TOP_BUILD)/vt_swap5/txg_top.odb: $(TOP_BUILD)/eco5_route/txg_top.odb $(TOP_BUILD)/extract/eco5_route.spef \
    $(TOP_SUMS)/vt_swap.sum
	$(call top_run,vt_swap5,vt_swap,SWAP_FROM=eco5_route SWAP_NAME=vt_swap5)
endif
# The final stage starts from the flavour swaps on the fifth ECO round's
# route (run 22); TOP_FINAL_FROM set to detail_route, eco_route, eco2_route,
# vt_swap, eco3_route, vt_swap3, eco4_route, vt_swap4 or eco5_route starts
# it from that stage's database. The choice is kept in a file of its own, so
# that a change of it reruns the stage.
TOP_FINAL_FROM ?= vt_swap5
$(eval $(call choice_file,$(TOP_SUMS)/final_from.txt,$(TOP_FINAL_FROM)))
$(TOP_SUMS)/final.sum: $(TOP_SUMS)/final_from.txt
$(eval $(call top_openroad_stage,final,$(TOP_BUILD)/$(TOP_FINAL_FROM)/txg_top.odb,flow/top/corners.tcl \
  flow/top/partition_latency.tcl $(TOP_REPORT) $(TOP_SDC) $(TOP_SUMS)/final_from.txt))

# Pictures of the placed and the final top
$(eval $(call content_sum,$(TOP_SUMS)/image.sum,flow/top/image.tcl))
$(TOP_BUILD)/%/txg_top.png: $(TOP_BUILD)/%/txg_top.odb $(TOP_SUMS)/image.sum
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) IMAGE_STAGE=$* \
	  openroad -no_init -no_splash -gui -exit flow/top/image.tcl > $(TOP_BUILD)/$*/image.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/$*/image.log; exit 1)
	test -s $@

# The partition's GDS goes in whole; the SRAMs inside it have no layout in
# the platform and stay black boxes.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
$(eval $(call top_sum,gds,flow/common/gds.py $(TOP_PART_GDS) $(TOP_PART_LEF)))
$(TOP_BUILD)/final/txg_top.gds: $(TOP_BUILD)/final/txg_top.odb $(TOP_SUMS)/gds.sum
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP_BUILD)/final/txg_top.def --top txg_top \
	  --tech $(TOP_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	    --gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef --black-box fakeram_256x128 \
	  --lef $(TOP_PART_LEF) --gds $(TOP_PART_GDS) --out $@ > $(TOP_BUILD)/final/gds.log 2>&1 \
	  || (grep -v "^Warning" $(TOP_BUILD)/final/gds.log | tail -n 20; exit 1)
