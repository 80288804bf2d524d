# The stock scripts rebuilt the Kogge-Stone adders written in the RTL as
# near-ripple chains: the speed script in its rounds of resynthesis, the area
# script in its mapping. One delay-oriented mapping pass keeps them.
# The pass has no delay target. &nf reads -D into a field its mapper never
# uses (a 35-bit adder alone maps the same at -D 100, 4500 and 100000), and
# the sizing target of 4.5 ns was never reached on the flat network, so 3.0
# and 4.5 ns gave the same netlist. On an adder mapped alone it would let
# dnsize slow the carries down to 4.5 ns.
set abc_target_script $::env(OBJECTS_DIR)/abc_target.script
set file [open $abc_target_script w]
puts $file "&get -n
&st
&dch
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c"
close $file

# adders and units apart
# Each mce_adder instance is its own module after elaboration. It stays a
# module through mapping, so that neither the generic ABC pass of the coarse
# script nor the cell mapping of the flat network sees its carries, and is
# flattened after mapping with its cells named under the instance path.
# Each unit instance of the top (lanes, scheduler, reduction tree, crossbar,
# register block, ring node, output stage, reset synchronisers) is kept the
# same way, so that every cell's name starts with its unit's instance path
# and the floorplan can hold a unit together by name.
# The lanes' control picks are kept too, so that the scheduler's engine
# state only selects at the register inputs and no decode follows it.
set file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil r]
set adders {}
set picks {}
set units {}
set in_top 0
while {[gets $file line] >= 0} {
  if {[regexp {^module \\(\S+)} $line -> module]} {
    set in_top [expr {$module eq $::env(DESIGN_NAME)}]
    if {[string match {mce_adder$*} $module]} {
      lappend adders $module
    }
    if {[string match {mce_pick$*} $module]} {
      lappend picks $module
    }
  } elseif {$in_top && [regexp {^  cell \\(\S+) } $line -> type]} {
    lappend units $type
  }
}
close $file
set ::env(SYNTH_KEEP_MODULES) [concat $adders $picks $units]
puts "[llength $adders] adders, [llength $picks] picks and [llength $units] units mapped apart"

# The generic ABC pass at the end of yosys synth turns a 35-bit Kogge-Stone
# adder 40 gates deep, and the cell mapping then keeps 21 of them, so that
# pass runs on every module but the adders.
# The lanes' operand select tables are ROMs indexed by next_residue, and
# memory_dff folds each kept select register into its ROM's read port.
# memory_map then rebuilds it as new flops without the keep attribute, which
# opt_merge joins with equal select bits of other consumers, so the coarse
# script runs with -nordff.
# A kept flop still absorbs an equal flop without keep (the stage fire bits
# into the part load selects), so every other lane flop is kept too until
# the cell mapping, when opt_merge joins the equal ones among them only.
proc synth {args} {
  if {[lsearch -exact $args fine:] < 0} {
    yosys synth {*}$args -nordff
    return
  }
  yosys setattr -set select_guard 1 {mce_lane$*/t:$*dff*} a:keep %d
  yosys setattr -set keep 1 a:select_guard
  yosys synth {*}$args -noabc
  yosys abc {mce_adder$*} %n
  yosys opt -fast
}

proc abc {args} {
  yosys setattr -unset keep a:select_guard
  yosys opt_merge -share_all a:select_guard
  yosys setattr -unset select_guard a:select_guard

  set index [lsearch -exact $args -script]
  lset args [expr {$index + 1}] $::abc_target_script
  yosys abc {*}$args

  # A flop output keeps a private alias from the mapping, which the
  # enumeration would make public and the final purge would then prefer
  # to the register's name, so the kept modules are cleaned first.
  yosys opt_clean A:keep_hierarchy
  yosys rename -enumerate A:keep_hierarchy
  yosys setattr -mod -unset keep_hierarchy A:keep_hierarchy
  yosys flatten
  yosys hierarchy -top $::env(DESIGN_NAME)
}

source $::env(SCRIPTS_DIR)/synth.tcl
