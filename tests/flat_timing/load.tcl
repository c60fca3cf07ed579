# Loads txg_top flat with its partitions, or txg_part alone, at one corner and mode (sta)

set project [file normalize [file dirname [info script]]/../..]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set alone [expr {[info exists ::env(FLAT_ALONE)] && $::env(FLAT_ALONE) eq "1"}]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set reports [file normalize [file join $project $::env(FLAT_REPORTS)]]
file mkdir $reports
file delete {*}[glob -nocomplain $reports/*.txt $reports/*.rpt]
if {$development} {
  puts "development run: parasitics may be missing, and nothing here is a sign-off result"
}
if {[info exists ::env(FLAT_THREADS)]} {
  sta::set_thread_count $::env(FLAT_THREADS)
}
suppress_msg 1212

proc need {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# Liberty
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which
# leaves its registers untimed in shift mode. The condition on its falling arc
# is dropped from a copy of the library, as the sign-off timer does.
source $project/flow/common/platform.tcl
file mkdir $reports/liberty
foreach library [concat [cell_libs $corner] $macro_libs] {
  need $library
  if {[string match *_SEQ_* [file tail $library]]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $reports/liberty/[file tail $library]
      set channel [open $library w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $library
}

# Netlists
set part_out [file join $project $::env(FLAT_PART)]
set top_out [file join $project $::env(FLAT_TOP)]
read_verilog [need $part_out/layout/final.v]
if {$alone} {
  link_design txg_part
  set partitions {}
} else {
  read_verilog [need $top_out/layout/final.v]
  link_design txg_top
  set partitions [lmap instance [get_cells -filter "ref_name == txg_part" *] { get_full_name $instance }]
  if {[llength $partitions] != 4} {
    error "txg_top holds [llength $partitions] instances of txg_part, not 4"
  }
}

# Parasitics
# The top's SPEF goes first: each partition's nets that reach a port are then
# joined to the top's net through that port.
proc read_parasitics {path {instance ""}} {
  global development parasitics
  if {![file readable $path]} {
    if {!$development} {
      error "missing input: $path"
    }
    puts "development run: no parasitics in $path"
    set parasitics none
    return
  }
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  sta::set_path_divider $divider
  # The reader's warnings are counted: a node that it does not find (a net
  # named as a cell reads NET:N as that cell's pin N) loses its wire pieces
  # while the driver still counts as annotated.
  sta::redirect_string_begin
  set failed [catch {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  } error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $error
  }
  incr ::spef_warnings [regexp -all -line {^Warning \d+: } $messages]
  sta::set_path_divider /
}
set parasitics extracted
set spef_warnings 0
if {$alone} {
  read_parasitics $part_out/parasitics/$corner.spef
} else {
  read_parasitics $top_out/parasitics/$corner.spef
  foreach instance $partitions {
    read_parasitics $part_out/parasitics/$corner.spef $instance
  }
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# Constraints
set ::clock_tree_built 1

# The SDC's slew limits, for the clock report
set max_transitions {}
rename ::set_max_transition ::flat_set_max_transition
proc ::set_max_transition {args} {
  lappend ::max_transitions $args
  ::sta::set_max_transition {*}$args
}

# While the top's SDC is read, the mean clock arrival behind its port budgets
# counts the spine's registers alone, as in the top's own sign-off, where the
# partitions are Liberty views with no registers.
if {!$alone} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set spine {}
    foreach object [::sta::flat_all_registers {*}$args] {
      set name [get_full_name $object]
      if {[lindex [split $name /] 0] ni $::partitions} {
        lappend spine $object
      }
    }
    return $spine
  }
}

set here [pwd]
cd $project
source [need constraints/[expr {$alone ? "txg_part" : "txg_top"}]_$mode.sdc]
cd $here
if {!$alone} {
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
}
rename ::set_max_transition {}
rename ::flat_set_max_transition ::set_max_transition
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
