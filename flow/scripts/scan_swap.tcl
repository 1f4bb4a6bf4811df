# ==============================================================================
# scan_swap.tcl : plain flops to scan flops, clock gates opened in shift
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 301 "the netlist has no scan_en net"
}

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------

set plain {}
set async 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]Qx[0-9]+_} $master] } {
    utl::error FLW 302 "[$inst getName] is a $master, which has no scan twin"
  }
  if { [regexp {^DFFASR} $master] } {
    incr async
  } elseif { [regexp {^DFF[HL]QN} $master] } {
    lappend plain $inst
  }
}

# ------------------------------------------------------------------------------
# Swap, keeping each register's name and pins
# ------------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share the inverted output, so the swap keeps the
# function with SE low (SDFL likewise for the falling edge)
set swapped 0
foreach inst $plain {
  set master [[$inst getMaster] getName]
  regsub {^DFF([HL])QN} $master {SDF\1} scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    utl::error FLW 303 "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate whose test enable is tied low would stop its registers' clock in
# shift, so that enable takes scan_en, which is low in functional use
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tied 0
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      set tied 0
    }
  }
  if { $tied } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

utl::info FLW 304 "scan flops: $swapped swapped, $async with asynchronous reset left out, $gates clock gates opened by scan_en"
