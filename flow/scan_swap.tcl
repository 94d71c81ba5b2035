# SCAN FLOPS
# Every plain flop becomes the scan flop of the same size and threshold, with
# its scan enable on scan_en. odb refuses swapMaster between masters with
# different pins, so each flop is rebuilt under its own name. The flops of
# reset_sync (DFFASRHQNx1, with an asynchronous reset) have no scan twin and
# stay as they are. Scan inputs are left open until the chains are stitched
# after global placement, and scan enables are joined to scan_en below.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  lappend scan_flops $scan_flop
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] sequential cells kept"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  utl::error FLW 901 "scan swap found no flop to replace"
}

# SCAN ENABLE TREE
# On one net of 16,000 pins the resizer spent over 15 minutes in the first
# timing-driven step of global placement without finishing, so scan_en gets a
# tree of inverter pairs now. The timing-driven placer removes every buffer
# before it starts, but keeps inverters. Flops are grouped in name order, so
# that a group holds one register or its neighbours and is placed together.
set leaf_size 32
set branch_size 24
set leaf_master [$db findMaster INVx3_ASAP7_75t_R]
set branch_master [$db findMaster INVx4_ASAP7_75t_R]
set ordered [lmap entry [lsort -dictionary -index 0 [lmap flop $scan_flops { list [$flop getName] $flop }]] { lindex $entry 1 }]

set leaves {}
for {set first 0} {$first < [llength $ordered]} {incr first $leaf_size} {
  set index [llength $leaves]
  set leaf [odb::dbInst_create $block $leaf_master "scan_enable_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "scan_enable_leaf_$index"]
  [$leaf findITerm Y] connect $leaf_net
  foreach flop [lrange $ordered $first [expr {$first + $leaf_size - 1}]] {
    [$flop findITerm SE] connect $leaf_net
  }
  lappend leaves $leaf
}

set branches 0
for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
  set branch [odb::dbInst_create $block $branch_master "scan_enable_branch_$branches"]
  set branch_net [odb::dbNet_create $block "scan_enable_branch_$branches"]
  [$branch findITerm A] connect $scan_enable
  [$branch findITerm Y] connect $branch_net
  foreach leaf [lrange $leaves $first [expr {$first + $branch_size - 1}]] {
    [$leaf findITerm A] connect $branch_net
  }
  incr branches
}
puts "scan enable: $branches branches, [llength $leaves] leaves of up to $leaf_size flops"
