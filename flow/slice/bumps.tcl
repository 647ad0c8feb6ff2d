# tclsh bumps.tcl CONFIG > bumps.csv      the bump list
# tclsh bumps.tcl CONFIG sources           the same bumps as feed points for sign-off

lassign $argv config_file form
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export (DIE_AREA|NOTCH) = (.*)$} $line -> name value]} {
    set $name $value
  }
}
close $config

set pitch 50.0
set pad 16.0
# Each bump sits between an M9 strap of its own net and one of the other, both under its pad.
set strap_offset 3.125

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
    lappend bumps [list $net $x $y [expr {$x + $side * $strap_offset}]]
  }
}

if {$form eq "sources"} {
  foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
      lassign $bump bump_net x y strap_x
      if {$bump_net ne $net} {
        continue
      }
      foreach dy {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
    }
    puts "sources.$net = \[[join $points {, }]\]"
  }
} else {
  puts "net,x,y,pad,strap_x"
  foreach bump $bumps {
    lassign $bump net x y strap_x
    puts [format "%s,%.3f,%.3f,%.1f,%.3f" $net $x $y $pad $strap_x]
  }
}
