# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap each plain rising-edge flop for the scan flop of its size and
# threshold. Flops with an asynchronous clear have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} {
    utl::error FLW 901 "no scan flop for $name"
  }

  # The scan flop has two pins more, so it replaces the flop under its name.
  set flop [$inst getName]
  foreach pin {D CLK QN} {
    set nets($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $flop]
  foreach pin {D CLK QN} {
    if {$nets($pin) ne "NULL"} {
      [$inst findITerm $pin] connect $nets($pin)
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
# Open the inferred clock gates in test mode
# Synthesis ties the test enable of the gates that it infers low. Each one
# takes test_mode instead, as the RTL's own gates do, so that every register
# shifts in test mode. Sources whose own gates take scan_en name that port in
# SCAN_GATE_ENABLE, and the inferred gates follow them.
set test_mode [[$block findBTerm test_mode] getNet]
set enable_port test_mode
if {[info exists ::env(SCAN_GATE_ENABLE)]} {
  set enable_port $::env(SCAN_GATE_ENABLE)
}
set test_enable [[$block findBTerm $enable_port] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set opened 0
set ties {}
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $test_mode || $net eq $test_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 904 "clock gate [$inst getName] has a test enable that is neither $enable_port nor tied low"
  }
  $enable disconnect
  $enable connect $test_enable
  if {[llength [$net getITerms]] == 1 && $driver ni $ties} {
    lappend ties $driver
  }
  incr opened
}
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
utl::info FLW 905 "scan: $opened inferred clock gates opened by $enable_port"

global_connect
utl::info FLW 903 "scan: $swapped flops swapped for scan flops, $kept flops with asynchronous clear kept"
