# txg_top through global placement, with the four partitions as hardened blocks

TOP_BUILD := build/top
TOP_RTL := rtl/txg_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) rtl/top/txg_top.sv
TOP_SDC := constraints/txg_top_func.sdc
TOP_PERIOD := 941
TOP_COMMON := flow/common/platform.tcl flow/common/open.tcl
TOP_TIME = /usr/bin/time -f '%e s, %M kB' -o $(1)/runtime.txt

# Partition views: the partition flow's own once it has written them, else the
# provisional ones that we build from its floorplan or its planned outline
TOP_PART_FLOORPLAN := $(firstword $(wildcard build/part/pdn.odb build/part/floorplan.odb) build/part/floorplan.odb)
TOP_PART_LEF := $(firstword $(wildcard build/part/views/txg_part.lef) $(TOP_BUILD)/partition/txg_part.lef)
TOP_PART_LIB := $(firstword $(wildcard build/part/views/txg_part_ss.lib) $(TOP_BUILD)/partition/txg_part.lib)

.PHONY: top-abstract top-synth top-floorplan top-place

top-abstract: $(TOP_PART_LEF) $(TOP_PART_LIB)
top-synth: $(TOP_BUILD)/synth/txg_top.v
top-floorplan: $(TOP_BUILD)/floorplan/txg_top.odb
top-place: $(TOP_BUILD)/place/txg_top.odb $(TOP_BUILD)/place/txg_top.png

# The partition flow rewrites its floorplan often. A view is replaced only when
# its content changes, so that the top is not rebuilt for nothing.
$(TOP_BUILD)/partition/txg_part.lef $(TOP_BUILD)/partition/txg_part.lib: $(TOP_BUILD)/partition/abstract.stamp ;

$(TOP_BUILD)/partition/abstract.stamp: flow/top/partition_abstract.tcl flow/part/settings.tcl flow/part/pins.tcl \
    $(wildcard $(TOP_PART_FLOORPLAN)) flow/common/platform.tcl
	mkdir -p $(TOP_BUILD)/partition/new
	FLOW_DIR=flow ABSTRACT_OUTPUT=$(TOP_BUILD)/partition/new PART_FLOORPLAN=$(TOP_PART_FLOORPLAN) \
	  $(call TOP_TIME,$(TOP_BUILD)/partition) \
	  openroad -no_init -no_splash -exit flow/top/partition_abstract.tcl > $(TOP_BUILD)/partition/abstract.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/partition/abstract.log; exit 1)
	for view in txg_part.lef txg_part.lib; do \
	  cmp -s $(TOP_BUILD)/partition/new/$$view $(TOP_BUILD)/partition/$$view \
	    || cp $(TOP_BUILD)/partition/new/$$view $(TOP_BUILD)/partition/$$view; \
	done
	touch $@

# The partition's Liberty view declares txg_part, so each instance stays a black box.
$(TOP_BUILD)/synth/txg_top.v: $(TOP_RTL) $(TOP_PART_LIB) flow/common/synth.tcl \
    flow/common/abc.script flow/common/platform.tcl
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=txg_top SYNTH_OUTPUT=$(TOP_BUILD)/synth SYNTH_BLOCK_LIBS=$(TOP_PART_LIB) \
	  SYNTH_PERIOD=$(TOP_PERIOD) SYNTH_FILES="$(TOP_RTL)" \
	  $(call TOP_TIME,$(TOP_BUILD)/synth) \
	  yosys -c flow/common/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/synth/synth.log; exit 1)
	mv $(TOP_BUILD)/synth/synth.v $@

$(TOP_BUILD)/floorplan/txg_top.odb: $(TOP_BUILD)/synth/txg_top.v $(TOP_PART_LEF) $(TOP_PART_LIB) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/regions.tcl \
    $(TOP_COMMON)
	mkdir -p $(TOP_BUILD)/floorplan
	FLOW_DIR=flow TOP_BUILD=$(TOP_BUILD) PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB) \
	  $(call TOP_TIME,$(TOP_BUILD)/floorplan) \
	  openroad -no_init -no_splash -exit flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan/floorplan.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/floorplan/floorplan.log; exit 1)

$(TOP_BUILD)/place/txg_top.odb: $(TOP_BUILD)/floorplan/txg_top.odb $(TOP_SDC) $(TOP_PART_LIB) \
    flow/top/place.tcl flow/top/pins.tcl $(TOP_COMMON)
	mkdir -p $(TOP_BUILD)/place
	FLOW_DIR=flow TOP_BUILD=$(TOP_BUILD) PART_LIB=$(TOP_PART_LIB) TOP_SDC=$(TOP_SDC) \
	  $(call TOP_TIME,$(TOP_BUILD)/place) \
	  openroad -no_init -no_splash -exit flow/top/place.tcl > $(TOP_BUILD)/place/place.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/place/place.log; exit 1)

$(TOP_BUILD)/place/txg_top.png: $(TOP_BUILD)/place/txg_top.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) \
	  openroad -no_init -no_splash -gui -exit flow/top/image.tcl > $(TOP_BUILD)/place/image.log 2>&1 \
	  || (tail -n 30 $(TOP_BUILD)/place/image.log; exit 1)
	test -s $@
