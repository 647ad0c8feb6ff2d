# scan enable tree back within its fan-out after the clock tree stage, and held from there on
# The tree is built at placement with SCAN_EN_FANOUT loads a buffer (flow/scan_stitch.tcl). In the
# layouts of commit 016ec5b the plane's timing repair after the clock tree removed leaf buffers and
# left 33 leaves of 34 to 43 loads, and at the slice gate cloning put each copy's test enable on
# its original's net, where the repair of the port net at placement had hung clock gates' test
# enables: up to 76 loads on one net. Each tree net over twice the fan-out is split here by
# location into as few groups of at most SCAN_EN_FANOUT loads as will do, each behind a new
# SCAN_EN_BUFFER at its centre, and every net of the tree and its driver is then set dont_touch,
# so that the repair of the later stages leaves the tree as it is.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
set fanout $::env(SCAN_EN_FANOUT)

proc load_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# as few groups of at most $size loads as will do, cutting the set across its longer side
proc location_groups {loads size} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $loads]
  }
  set points [lmap load $loads {concat [list $load] [load_center $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set cut [expr {round([llength $points] * ($count / 2) / double($count))}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  concat [location_groups $first $size] [location_groups $second $size]
}

set tree_nets [lmap net [$block getNets] {
  if {![string match scan_en_* [$net getName]]} continue
  set net
}]
set split 0
set added 0
foreach net $tree_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] <= 2 * $fanout} {
    continue
  }
  set groups [location_groups $loads $fanout]
  foreach group $groups {
    set name scan_en_split_$added
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach load $group {
      lassign [load_center $load] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan enable: [$net getName] split, [llength $loads] loads behind [llength $groups] buffers"
  incr split
}
global_connect
detailed_placement

set held 0
foreach net [$block getNets] {
  if {![string match scan_en_* [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr held
}
puts "scan enable: $split nets split, $added buffers added, $held nets and their drivers held"
