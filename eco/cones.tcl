# ----------------------------------------------------------------------------
# cones.tcl : input cones of one register, cut out of a netlist
# ----------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set netlist  $::env(ECO_NETLIST)
set register $::env(ECO_REGISTER)
set output   $::env(ECO_CONES)

# cell and macro views as black boxes, for the pin directions
foreach file [glob $build_dir/lib/*.lib] {
  if {![string match *_typical.lib $file]} {
    read_liberty -lib $file
  }
}
read_verilog $netlist
hierarchy -top $design

# ----------------------------------------------------------------------------
# Register bits
# ----------------------------------------------------------------------------
# Flops are named after their register bit and Yosys cell type, such as
# energy_budget[30]$_SDFFE_PP1P_.
set flops [split [string trim [tee -q -s result.string select -list $design/c:$register*]] "\n"]
set bits 0
foreach flop $flops {
  if {[regexp {^[^/]+/(.+)\[[0-9]+\]\$_} $flop -> base] && $base eq $register} {
    incr bits
  }
}
if {$bits == 0 || $bits != [llength $flops]} {
  error "$netlist: [llength $flops] cells named $register*, $bits of them bits of $register"
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A cone runs back from each D pin and stops at flops, clock gates, latches
# and macros; their outputs and the ports are its leaves. The leaves'
# drivers are kept, so that each leaf can be named.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
set stops [lsearch -all -inline -regexp $modules {^(DFF|SDF|ICG|DHL|DLL|fake)}]

select -set flops $design/c:$register*
select -set cones @flops %ci1:+\[D\] @flops %d %ci*:-[join $stops ,]
select -set keep @cones @flops %u @cones %ci1 %u
delete $design/c:* $design/w:* %u @keep %d
write_json $output
