# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, scan enable tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# First placement
# The pins are fixed before this step, so the flow skips its own placement here.
# The chains need places, so the cells are placed once here and again by the flow.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock domain of a register: follow its clock back through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor reg_clk"
  }
  dict lappend flops $port $inst
}

# Synchronizer stages, named sync: each stage but the last feeds the next and
# nothing else, so in a chain it stands right before the stage that it feeds.
# No chain then ends on a first stage, which would hand its unsettled output on.
proc next_stage {inst} {
  if {![string match -nocase *sync* [$inst getName]]} { return "" }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match -nocase *sync* [$other getName]]} { return $other }
  }
  return ""
}

set feeding {}
foreach domain [dict keys $flops] {
  foreach inst [dict get $flops $domain] {
    set next [next_stage $inst]
    if {$next ne ""} { dict set feeding $next $inst }
  }
}

proc with_stages {chain feeding} {
  set result {}
  foreach inst $chain {
    set stages [list $inst]
    while {[dict exists $feeding [lindex $stages 0]]} {
      set stages [linsert $stages 0 [dict get $feeding [lindex $stages 0]]]
    }
    lappend result {*}$stages
  }
  return $result
}

# Chain order: flops in equal slices from west to east, each slice walked north
# on its west half and back south on its east half, so both ends face the south pins.
proc order_slice {flops feeding} {
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [with_stages [lmap entry [concat $west $east] {lindex $entry 0}] $feeding]
}

set stages [dict values $feeding]
proc chain_heads {flops stages} {
  set heads {}
  foreach inst $flops {
    if {$inst ni $stages} { lappend heads $inst }
  }
  return $heads
}
set core_flops [chain_heads [dict get $flops clk] $stages]
set core_flops [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set core_chains 8
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [order_slice [lrange $core_flops $first $last] $feeding]
}
lappend chains [order_slice [chain_heads [dict get $flops reg_clk] $stages] $feeding]

# Stitching
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # The tied-off output and what drove it give way to the chain's last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set drivers [lmap iterm [$old getITerms] {$iterm getInst}]
    odb::dbNet_destroy $old
    foreach driver $drivers {
      set loads 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [llength [[$iterm getNet] getITerms]] }
      }
      if {$loads <= 1} { odb::dbInst_destroy $driver }
    }
  }
  $port connect $net
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}

# Scan enable tree
# Every flop and clock gate reads scan enable. Buffers of at most eight loads
# each are built level by level, on clusters split along their longer side.
proc clusters {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

set enable_net [port_net $block scan_en]
set buffer [$db findMaster sg13g2_buf_4]
set loads [lmap iterm [$enable_net getITerms] {list $iterm {*}[centre [$iterm getInst]]}]
set level 0
set count 0
set tree {}
while {[llength $loads] > 8} {
  set next {}
  foreach cluster [clusters $loads 8] {
    set suffix "${level}_[llength $next]"
    set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_$suffix"]
    set net [odb::dbNet_create $block "scan_enable_net_$suffix"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $enable_net
    lappend next [list [$inst findITerm A] $x $y]
    lappend tree $inst $net
    incr count
  }
  set loads $next
  incr level
}

# Later buffer removal and repair leave the tree as built
foreach {inst net} $tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
puts "scan: enable tree of $count buffers in $level levels"
