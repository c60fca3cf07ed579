# Scan shift simulation of each level's final netlist

SCAN_SHIFT_PART_NETLIST ?= build/signoff/txg_part/layout/final.v
SCAN_SHIFT_TOP_NETLIST ?= build/signoff/txg_top/layout/final.v
SCAN_SHIFT_PART_REPORT ?= build/part/stitch.log
SCAN_SHIFT_TOP_REPORT ?= build/top/scan_chains.rpt
SCAN_SHIFT_LIMIT ?= 1200

scan_shift_part_args = --level part --netlist $(SCAN_SHIFT_PART_NETLIST) --limit $(SCAN_SHIFT_LIMIT)
scan_shift_top_args = --level top --netlist $(SCAN_SHIFT_TOP_NETLIST) --part-netlist $(SCAN_SHIFT_PART_NETLIST) \
  --limit $(SCAN_SHIFT_LIMIT)

# $(call scan_shift_bad,level,fault,message that the run must print)
# The run must fail, and for the reason given, which only the verdict on a
# finished simulation prints.
define scan_shift_bad
	@mkdir -p build/scan_shift/$(1)-$(2)
	@if bash tests/scan_shift/run.sh $(scan_shift_$(1)_args) --fault $(2) --out build/scan_shift/$(1)-$(2) \
	  > build/scan_shift/$(1)-$(2)/run.txt 2>&1; then \
	  cat build/scan_shift/$(1)-$(2)/run.txt; echo "scan_shift: FAIL, passed the $(2) netlist"; exit 1; fi
	@cat build/scan_shift/$(1)-$(2)/run.txt
	@grep -q "$(3)" build/scan_shift/$(1)-$(2)/run.txt \
	  || { echo "scan_shift: FAIL, the $(2) netlist failed without: $(3)"; exit 1; }
	@echo "scan_shift: fails as it must on the $(2) netlist"
endef

.PHONY: scan-shift-part scan-shift-top scan-shift-part-bad scan-shift-top-bad

scan-shift-part:
	bash tests/scan_shift/run.sh $(scan_shift_part_args) --report "$(SCAN_SHIFT_PART_REPORT)" --out build/scan_shift/part

scan-shift-top:
	bash tests/scan_shift/run.sh $(scan_shift_top_args) --report "$(SCAN_SHIFT_TOP_REPORT)" --out build/scan_shift/top

# Two chains' first scan inputs swapped, and one chain's first scan input cut
scan-shift-part-bad:
	$(call scan_shift_bad,part,swap,scan_out\[[0-9]*\] carries the pattern of scan_in)
	$(call scan_shift_bad,part,cut,unknown on scan_out)

scan-shift-top-bad:
	$(call scan_shift_bad,top,swap,scan_out\[[0-9]*\] carries the pattern of scan_in)
	$(call scan_shift_bad,top,cut,unknown on scan_out)
