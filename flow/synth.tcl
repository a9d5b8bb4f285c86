# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of dmtrx to ASAP7 cells
# ----------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set rtl_files    $::env(FLOW_RTL)
set include_dirs $::env(FLOW_INCLUDE)
set report_dir   $build_dir/reports
file mkdir $report_dir

# Run-time copies of the SS libraries, unpacked for ABC
set cell_libs [lmap file [cell_liberty slow] {
  string cat $build_dir/lib/ [file rootname [file tail $file]] [expr {[string match *.gz $file] ? "" : ".lib"}]
}]
set flop_lib  [lsearch -inline $cell_libs *SEQ_LVT*]
set logic_libs [lsearch -all -inline -not $cell_libs *SEQ_*]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells instantiated in the RTL and the macros are black boxes.
foreach file $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $master slow]
}

set include_args [lmap dir $include_dirs {string cat -I $dir}]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $design {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Units are the instances of the top. They are kept apart through generic
# synthesis, so that cells and area can be counted by unit.
set units [tee -q -s result.string select -list-mod $design/c:* %M]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne $design && ![string match *ASAP7* $unit] && ![string match fake* $unit]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Booth multipliers and Kogge-Stone carry chains. The generic ABC pass is
# left out, so that the one mapping pass below sees the whole logic.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
design -save generic

set abc_liberty [concat {*}[lmap file $logic_libs {string cat -liberty " " $file}]]
set stat_liberty [concat {*}[lmap file [concat $cell_libs [lmap master $macro_masters {macro_liberty $master slow}]] {
  string cat -liberty " " $file
}]]

# ----------------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------------
# Each unit is mapped on its own for the count only. The netlist below is
# mapped flat, which also removes logic that constants at unit inputs make
# redundant, so its total is the smaller.
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc -D $abc_target {*}$abc_liberty {*}$dont_use_args
tee -q -o $report_dir/synth_units.txt stat {*}$stat_liberty
design -load generic

# ----------------------------------------------------------------------------
# Flat mapping
# ----------------------------------------------------------------------------
setattr -mod -unset keep_hierarchy
flatten
opt -full -purge

# Flops are named after the register they hold.
#
# splitnets keeps the new one-bit wires in a map ordered by the memory
# address of the wire that they came from, so the module's order of wires
# (and, through opt_clean and rename, of cells) followed the heap: two runs
# on one machine handed ABC its netlist in different orders and got
# different mappings. Writing the design with -sort puts wires and cells in
# name order in place, and every later pass starts from that order.
splitnets
tee -q write_rtlil -sort /dev/null
yosys rename -wire t:*DFF*
opt_clean -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
abc -D $abc_target {*}$abc_liberty {*}$dont_use_args
setundef -zero
splitnets
tee -q write_rtlil -sort /dev/null
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -q -o $report_dir/synth_stat.txt stat {*}$stat_liberty
tee -q -o $report_dir/synth_check.txt check -mapped
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
