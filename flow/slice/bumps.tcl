# tclsh bumps.tcl CONFIG > bumps.csv      the bump list, with the M9 straps under each bump's pad

lassign $argv config_file
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export (DIE_AREA|NOTCH) = (.*)$} $line -> name value]} {
    set $name $value
  }
}
close $config

set pitch 50.0
set pad 16.0
# M9 straps of the grid (grid.tcl): 2 um wide, VDD and VSS alternating 3.125 um apart. Each bump
# stands midway between a VDD and a VSS strap; the straps of its own net that lie wholly under its
# pad feed it, two for each bump.
set strap_width 2.0
set strap_pitch 6.25

set xs {}
set ys {}
foreach {x y} $DIE_AREA {
  lappend xs $x
  lappend ys $y
}
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
lassign $NOTCH notch_x notch_y notch_x1 notch_y1

# VDD and VSS alternate on the grid, which keeps half a pitch from the notch's edges, so that the
# inner corner sits between four bumps and no pad reaches into the notch.
set x0 [expr {fmod($notch_x - $pitch / 2, $pitch)}]
set y0 [expr {fmod($notch_y - $pitch / 2, $pitch)}]

proc inside {x y half} {
  global width height notch_x notch_y
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} {
    return 0
  }
  return [expr {$x + $half <= $notch_x || $y + $half <= $notch_y}]
}

set bumps {}
for {set i 0} {$x0 + $i * $pitch < $width} {incr i} {
  for {set j 0} {$y0 + $j * $pitch < $height} {incr j} {
    set x [expr {$x0 + $i * $pitch}]
    set y [expr {$y0 + $j * $pitch}]
    if {![inside $x $y [expr {$pad / 2}]]} {
      continue
    }
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set side [expr {$net eq "VDD" ? -1 : 1}]
    set straps {}
    for {set k -2} {$k <= 2} {incr k} {
      set strap_x [expr {$x + $side * $strap_pitch / 4 + $k * $strap_pitch}]
      if {abs($strap_x - $x) + $strap_width / 2 <= $pad / 2} {
        lappend straps [format %.4f $strap_x]
      }
    }
    lappend bumps [list $net $x $y $straps]
  }
}

puts "net,x,y,pad,straps"
foreach bump $bumps {
  lassign $bump net x y straps
  puts [format "%s,%.3f,%.3f,%.1f,%s" $net $x $y $pad $straps]
}
