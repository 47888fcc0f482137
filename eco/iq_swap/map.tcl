# AFE_CFG.IQ_SWAP on the spare cells of the base layout. Every cell is taken
# by query, nearest first to the logic that it joins, and only connections
# change. A net that gains or loses a pin loses its wiring and is listed in
# ::eco_nets for routing.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set eco_nets {}
set eco_used {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# database names escape the brackets of bus bits
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "no instance $name"
  }
  return $inst
}

# Metal2 of the routed nets near the spares, by bucket. The spares' outputs
# were open when the base was routed, so other nets' Metal2 may run over the
# only track that reaches a pin.
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set metal2_grid [$block findTrackGrid $metal2]
if {$metal2_grid eq "NULL"} {
  utl::error FLW 995 "no Metal2 track grid"
}
set metal2_tracks [$metal2_grid getGridX]
set clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
set bucket [expr {10 * $microns}]

set spares {}
set spare_buckets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lappend spares $inst
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $clearance) / $bucket}]} {$bx <= ([$box xMax] + $clearance) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $clearance) / $bucket}]} {$by <= ([$box yMax] + $clearance) / $bucket} {incr by} {
      dict set spare_buckets "$bx $by" 1
    }
  }
}

# Segments and vias come from the path iterator, and patches from the
# decoder (opcode 8, four offsets from the last point).
proc metal2_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $::metal2} {
            lappend boxes [list [expr {[$point x] + [$box xMin]}] [expr {[$point y] + [$box yMin]}] \
              [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
          }
        }
      } elseif {[odb::dbWirePathShape_layer_get $path_shape] eq $::metal2} {
        set box [$shape getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
      }
      8 {
        if {$layer eq $::metal2} {
          set index [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
          lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
    }
  }
  return $boxes
}

set start [clock milliseconds]
set metal2_shapes [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach box [metal2_boxes $wire] {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        if {[dict exists $spare_buckets "$bx $by"]} {
          dict lappend metal2_shapes "$bx $by" [list $net {*}$box]
        }
      }
    }
  }
}
utl::info FLW 996 [format "Metal2 near the spares read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# A held data net can be routed again beside the change, but a clock, supply
# or non-default-rule net never is.
proc movable {net} {
  expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"}
}

# Whether a via can land on the track at x between y1 and y2. Wiring of the
# pin's own net and of the nets that the change routes again does not count,
# nor that of movable nets when tolerated.
proc track_free {x y1 y2 own tolerate} {
  set c $::clearance
  set covers {}
  for {set bx [expr {($x - $c) / $::bucket}]} {$bx <= ($x + $c) / $::bucket} {incr bx} {
    for {set by [expr {$y1 / $::bucket}]} {$by <= $y2 / $::bucket} {incr by} {
      if {![dict exists $::metal2_shapes "$bx $by"]} {
        continue
      }
      foreach shape [dict get $::metal2_shapes "$bx $by"] {
        lassign $shape net xmin ymin xmax ymax
        if {$xmin >= $x + $c || $xmax <= $x - $c || $net eq $own || [lsearch -exact $::eco_nets $net] >= 0
            || ($tolerate && [movable $net])} {
          continue
        }
        lappend covers [list [expr {$ymin - $c}] [expr {$ymax + $c}]]
      }
    }
  }
  set reach $y1
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover low high
    if {$low > $reach} {
      break
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach <= $y2}]
}

# a pin is reached when one Metal2 track over its Metal1 shapes is free
proc reachable {inst pin tolerate} {
  set iterm [$inst findITerm $pin]
  set own [$iterm getNet]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $::metal1} {
      continue
    }
    set index [lsearch -sorted -integer -bisect $::metal2_tracks [$rect xMin]]
    if {$index < 0 || [lindex $::metal2_tracks $index] < [$rect xMin]} {
      incr index
    }
    for {} {$index < [llength $::metal2_tracks] && [lindex $::metal2_tracks $index] <= [$rect xMax]} {incr index} {
      if {[track_free [lindex $::metal2_tracks $index] [$rect yMin] [$rect yMax] $own $tolerate]} {
        return 1
      }
    }
  }
  return 0
}

# Nearest spare of a master whose output is still open and whose output and
# given inputs can be reached. When every such spare has a pin under data
# wiring, the nearest one whose pins only movable nets cover is taken, and
# those nets are routed again with the change.
set eco_passed [dict create]
proc take {master point inputs} {
  lassign $point x y
  set output [expr {$master eq "sg13g2_sdfrbpq_1" ? "Q" : "X"}]
  if {$master eq "sg13g2_inv_1" || $master eq "sg13g2_nand2_1" || $master eq "sg13g2_nor2_1"} {
    set output Y
  }
  set candidates {}
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::eco_used [$inst getName]]
        || ([info exists ::eco_avoid] && [dict exists $::eco_avoid [$inst getName]])} {
      continue
    }
    if {$master ne "sg13g2_sdfrbpq_1" && [[$inst findITerm $output] getNet] ne "NULL"} {
      continue
    }
    lassign [centre $inst] cx cy
    lappend candidates [list $inst [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  foreach tolerate {0 1} {
    foreach candidate [lsort -integer -index 1 $candidates] {
      set inst [lindex $candidate 0]
      set blocked 0
      foreach pin [list $output {*}$inputs] {
        if {![reachable $inst $pin $tolerate]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        if {$tolerate} {
          utl::warn FLW 997 "[$inst getName] taken with a pin under data wiring"
        }
        dict unset ::eco_passed [$inst getName]
        dict set ::eco_used [$inst getName] 1
        return $inst
      }
      dict set ::eco_passed [$inst getName] 1
    }
  }
  utl::error FLW 991 "no free spare $master with reachable pins"
}

proc touched {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touched $net
  return $net
}

# gate with its inputs on the given nets and its output on a new net
proc gate {master point name inputs} {
  set inst [take $master $point [dict keys $inputs]]
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set output [dict get {sg13g2_inv_1 Y sg13g2_nand2_1 Y sg13g2_nor2_1 Y sg13g2_and2_1 X sg13g2_or2_1 X
    sg13g2_mux2_1 X sg13g2_buf_4 X} $master]
  set net [new_net $name]
  attach $inst $output $net
  return $net
}

proc q_net {name} {
  return [[[find_inst $name] findITerm Q] getNet]
}

# register file side, beside read data bit 0
set read_flop [find_inst {u_reg_file/u_rdata/q[0]$_DFF_PN0_}]
set home [centre $read_flop]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [q_net "u_reg_port/u_request/q\[[expr {16 + $bit}]\]\$_DFF_PN0_"]
}
set write [q_net {u_reg_port/u_request/q[24]$_DFF_PN0_}]
set wdata0 [q_net {u_reg_port/u_request/q[0]$_DFF_PN0_}]
set access [q_net {u_reg_port/core_access$_DFF_PN0_}]

# address 0x0D; a multiplexer with A0 tied low is an AND of S and A1
set high_a [gate sg13g2_nor2_1 $home eco_addr_76 [list A [lindex $address 7] B [lindex $address 6]]]
set high_b [gate sg13g2_nor2_1 $home eco_addr_54 [list A [lindex $address 5] B [lindex $address 4]]]
set high [gate sg13g2_and2_1 $home eco_addr_high [list A $high_a B $high_b]]
set bit1_low [gate sg13g2_inv_1 $home eco_addr_1_low [list A [lindex $address 1]]]
set low_a [gate sg13g2_mux2_1 $home eco_addr_10 [list S [lindex $address 0] A1 $bit1_low]]
set low_b [gate sg13g2_mux2_1 $home eco_addr_32 [list S [lindex $address 3] A1 [lindex $address 2]]]
set partial [gate sg13g2_mux2_1 $home eco_addr_partial [list S $high A1 $low_a]]
set select [gate sg13g2_mux2_1 $home eco_afe_cfg_select [list S $low_b A1 $partial]]

# register: D holds Q unless a write to AFE_CFG
set register [take sg13g2_sdfrbpq_1 $home {D RESET_B}]
set iq_swap [[$register findITerm Q] getNet]
touched $iq_swap
# The spare flip-flop keeps its own reset net when a chain of buffers joins
# it to the read flop's reset; otherwise it takes the read flop's net.
proc reset_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set own_reset [[$register findITerm RESET_B] getNet]
set read_reset [[$read_flop findITerm RESET_B] getNet]
if {[reset_source $own_reset] ne [reset_source $read_reset]} {
  attach $register RESET_B $read_reset
}
set write_access [gate sg13g2_mux2_1 $home eco_write_access [list S $access A1 $write]]
set enable [gate sg13g2_mux2_1 $home eco_afe_cfg_write [list S $write_access A1 $select]]
set next [gate sg13g2_mux2_1 $home eco_afe_cfg_next [list S $enable A0 $iq_swap A1 $wdata0]]
attach $register D $next

# read-back into bit 0 of the read data, held at 0 by a write
set read_bit [gate sg13g2_mux2_1 $home eco_afe_cfg_read [list S $select A1 $iq_swap]]
set read_only [gate sg13g2_nor2_1 $home eco_afe_cfg_write_low [list A $write B [gate sg13g2_inv_1 $home eco_afe_cfg_read_low [list A $read_bit]]]]
set old_read [[$read_flop findITerm D] getNet]
set read_data [gate sg13g2_or2_1 $home eco_read_data_0 [list A $old_read B $read_only]]
attach $read_flop D $read_data

# Exchange multiplexers in front of chip_data. Bits k and k^8 exchange the I
# and Q bytes of one sample, and each pair takes the two spares nearest to
# its two registers.
set swaps {}
foreach bit {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23} {
  set pair [expr {$bit ^ 8}]
  set flop_a [find_inst "u_afe_fifo/chip_data\[$bit\]\$_DFF_PN0_"]
  set flop_b [find_inst "u_afe_fifo/chip_data\[$pair\]\$_DFF_PN0_"]
  lassign [centre $flop_a] xa ya
  lassign [centre $flop_b] xb yb
  set point [list [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
  set word_a [[$flop_a findITerm D] getNet]
  set word_b [[$flop_b findITerm D] getNet]
  foreach flop [list $flop_a $flop_b] own [list $word_a $word_b] other [list $word_b $word_a] k [list $bit $pair] {
    set mux [take sg13g2_mux2_1 $point {A0 A1 S}]
    attach $mux A0 $own
    attach $mux A1 $other
    set net [new_net "eco_chip_data_$k"]
    attach $mux X $net
    attach $flop D $net
    lappend swaps $mux
  }
}

# The select crosses the strip from the register file to the FIFO through
# spare buffers about every 600 um, then fans out to the multiplexers in
# groups of eight through one buffer each.
set fans {}
set sorted [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $swaps]
for {set first 0} {$first < [llength $sorted]} {incr first 8} {
  lappend fans [lrange $sorted $first [expr {$first + 7}]]
}
set xs 0
set ys 0
foreach mux $swaps {
  lassign [centre $mux] x y
  incr xs $x
  incr ys $y
}
set target [list [expr {$xs / [llength $swaps]}] [expr {$ys / [llength $swaps]}]]
lassign [centre $register] x0 y0
lassign $target x1 y1
set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set stages [expr {max(1, int(ceil($span / (600.0 * $microns))))}]
set drive $iq_swap
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set point [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
  set drive [gate sg13g2_buf_4 $point "eco_iq_swap_$stage" [list A $drive]]
}
set index 0
foreach fan $fans {
  set xs 0
  set ys 0
  foreach mux $fan {
    lassign [centre $mux] x y
    incr xs $x
    incr ys $y
  }
  set point [list [expr {$xs / [llength $fan]}] [expr {$ys / [llength $fan]}]]
  set net [gate sg13g2_buf_4 $point "eco_iq_swap_fan_[incr index]" [list A $drive]]
  foreach mux $fan {
    attach $mux S $net
  }
}

# No net may drive more than the library's fanout limit of 8
# (default_max_fanout), counted over the cells' input pins.
foreach net $eco_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    utl::error FLW 950 "[$net getName] would drive $loads inputs, over the fanout limit of 8"
  }
}

# old wiring of every touched net goes
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "[dict size $eco_used] spares taken, [dict size $eco_passed] passed over with a pin out of reach, [llength $eco_nets] nets to route, select through $stages buffers and [llength $fans] fan-out buffers"
