# Scan chains are stitched by location once the cells have a first place.
# Each chain keeps to one clock domain: eight in clk_core, one in clk_afe and
# one in clk_reg, on the scan ports that the RTL declares. A core chain
# covers one of eight bands of equal flop count, running from the east edge
# westward through the band's lower half and back through its upper half, so
# that both of its ends lie at the east pins. The AFE chain does the same
# from the west edge. A synchronizer's first stage is always followed by its
# own second stage, so no chain ends on it and its output reaches no other
# register.
set block [ord::get_db_block]

proc net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  utl::error FLW 930 "no clock port reaches [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band: out from the home edge through the lower half, back through
# the upper half.
proc u_order {insts home} {
  set by_y [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_y] / 2}]
  set outward [expr {$home eq "east" ? "-decreasing" : "-increasing"}]
  set inward [expr {$home eq "east" ? "-increasing" : "-decreasing"}]
  set order [lsort -integer $outward -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  lappend order {*}[lsort -integer $inward -index 1 [lrange $by_y $half end]]
  return [lmap entry $order { lindex $entry 0 }]
}

# A synchronizer's first stage and the second stage that it drives.
proc stage_pairs {insts} {
  set follower {}
  foreach inst $insts {
    if {![regexp {(^|/)stage1\M} [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set follower $inst [$iterm getInst]
      }
    }
    if {![dict exists $follower $inst]} {
      utl::error FLW 931 "[$inst getName] drives no second stage"
    }
  }
  return $follower
}

# Order the registers of one chain, second stages riding behind their first.
proc chain_order {insts follower home} {
  set order {}
  foreach inst [u_order $insts $home] {
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  return $order
}

proc stitch {block chain scan_in scan_out scan_enable} {
  set previous [net_of $block $scan_in]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties the scan output low. That tie goes, and the port moves onto
  # the last register's output.
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[regexp {tie} [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  utl::info FLW 932 "chain $scan_in to $scan_out: [llength $chain] registers"
}

# scan registers by domain
set domains {clk_core {} clk_afe {} clk_reg {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_root $inst]
  if {![dict exists $domains $clock]} {
    utl::error FLW 933 "[$inst getName] is clocked by $clock"
  }
  dict lappend domains $clock $inst
}
set scan_enable [net_of $block scan_en]

# Second stages are left out of the ordering and follow their first stage.
foreach clock [dict keys $domains] {
  set follower [stage_pairs [dict get $domains $clock]]
  set seconds [dict values $follower]
  dict set pairs $clock $follower
  dict set leaders $clock {}
  foreach inst [dict get $domains $clock] {
    if {$inst ni $seconds} {
      dict lappend leaders $clock $inst
    }
  }
}

# eight core chains in bands from south to north
set core [lsort -integer -index 1 [lmap inst [dict get $leaders clk_core] { list $inst [lindex [centre $inst] 1] }]]
set count [llength $core]
for {set band 0} {$band < 8} {incr band} {
  set first [expr {$band * $count / 8}]
  set last [expr {($band + 1) * $count / 8 - 1}]
  set insts [lmap entry [lrange $core $first $last] { lindex $entry 0 }]
  stitch $block [chain_order $insts [dict get $pairs clk_core] east] "scan_core_in\[$band\]" "scan_core_out\[$band\]" $scan_enable
}

stitch $block [chain_order [dict get $leaders clk_afe] [dict get $pairs clk_afe] west] scan_afe_in scan_afe_out $scan_enable
stitch $block [chain_order [dict get $leaders clk_reg] [dict get $pairs clk_reg] east] scan_reg_in scan_reg_out $scan_enable
