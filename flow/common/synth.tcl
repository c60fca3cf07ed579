# Flat synthesis of one level at the slow corner
yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUTPUT)
file mkdir $output_dir

# Cells, SRAMs and hardened blocks as black boxes. A hardened block's RTL
# stays among the files, and slang is told to leave it out.
set libs [concat [cell_libs SS] $macro_libs]
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  lappend libs {*}$::env(SYNTH_BLOCK_LIBS)
}
foreach lib $libs {
  read_liberty -lib $lib
}
set slang_args {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach block $::env(SYNTH_BLOCKS) {
    lappend slang_args --blackboxed-module $block
  }
}

# Elaborate
read_slang --top $top --ignore-assertions {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Generic synthesis, flattened. A register behind an array read stays a
# plain register under its own name, instead of joining the inferred memory.
synth -top $top -flatten -noabc -nordff

# Registers keep the names of their RTL bits
splitnets
yosys rename -wire
opt -purge

# Flops from the primary flavour only, all of them DFFHQNx*. Scan flops come
# from the flow and clock gates from the RTL, so synthesis picks neither.
set dont_use_args {}
foreach cell [concat $dont_use_cells {SDF* ICG*}] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [cell_libs SS $primary_vt] end] {*}$dont_use_args
opt
setundef -zero

# Logic from every allowed flavour. There is no adder map, so ABC maps the
# carry logic for delay along with the rest.
set constraints $output_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $stream "set_load 3.9"
close $stream
set lib_args {}
foreach lib [cell_libs SS] {
  lappend lib_args -liberty $lib
}
abc -script [file dirname [info script]]/abc.script -D $::env(SYNTH_PERIOD) \
  -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_suffix A Y

# Reports and netlist
tee -o $output_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $output_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
