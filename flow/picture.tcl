# save_image fails on this build (GUI-0078), so the pictures are drawn here and written as PNG

proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

# pixels: a dict of "x,y" to {r g b} over a background colour
proc png_write {path width height pixels background} {
  set raw ""
  set fill [binary format c3 $background]
  for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    append raw \x00
    for {set x 0} {$x < $width} {incr x} {
      if {[dict exists $pixels $x,$y]} {
        append raw [binary format c3 [dict get $pixels $x,$y]]
      } else {
        append raw $fill
      }
    }
  }
  set channel [open $path wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  png_chunk $channel IHDR [binary format IIccccc $width $height 8 2 0 0 0]
  png_chunk $channel IDAT [zlib compress $raw 9]
  png_chunk $channel IEND ""
  close $channel
}

proc paint {pixelsName scale box colour} {
  upvar $pixelsName pixels
  lassign $box x0 y0 x1 y1
  set left [expr {int($x0 * $scale)}]
  set bottom [expr {int($y0 * $scale)}]
  set right [expr {max($left, int($x1 * $scale - 0.5))}]
  set top [expr {max($bottom, int($y1 * $scale - 0.5))}]
  for {set x $left} {$x <= $right} {incr x} {
    for {set y $bottom} {$y <= $top} {incr y} {
      dict set pixels $x,$y $colour
    }
  }
}

proc microns {box} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# cells by kind, macros, halos and pins
proc layout_picture {path scale} {
  set block [ord::get_db_block]
  lassign [microns [$block getDieArea]] x0 y0 width height
  set pixels [dict create]
  foreach blockage [$block getBlockages] {
    paint pixels $scale [microns [$blockage getBBox]] {230 230 200}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set colour {150 150 150}
    } elseif {[string match TAPCELL* $name]} {
      continue
    } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]} {
      set colour {40 70 170}
    } elseif {[string match ICG* $name]} {
      set colour {200 0 160}
    } elseif {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
      set colour {230 120 0}
    } else {
      set colour {60 160 80}
    }
    paint pixels $scale [microns [$inst getBBox]] $colour
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [microns $box] a b c d
        paint pixels $scale [list [expr {$a - 0.3}] [expr {$b - 0.3}] [expr {$c + 0.3}] [expr {$d + 0.3}]] {220 0 0}
      }
    }
  }
  png_write $path [expr {int($width * $scale) + 1}] [expr {int($height * $scale) + 1}] $pixels {255 255 255}
}

# standard-cell area over free area in square bins; returns the figures for the report
proc density_picture {path table bin scale} {
  set block [ord::get_db_block]
  lassign [microns [$block getDieArea]] x0 y0 width height
  set columns [expr {int(ceil($width / $bin))}]
  set rows [expr {int(ceil($height / $bin))}]
  set cells [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "blocked" : "cells"}]
    lassign [microns [$inst getBBox]] a b c d
    for {set column [expr {int($a / $bin)}]} {$column <= min($columns - 1, int($c / $bin))} {incr column} {
      for {set row [expr {int($b / $bin)}]} {$row <= min($rows - 1, int($d / $bin))} {incr row} {
        set dx [expr {min($c, ($column + 1) * $bin) - max($a, $column * $bin)}]
        set dy [expr {min($d, ($row + 1) * $bin) - max($b, $row * $bin)}]
        if {$dx > 0 && $dy > 0} {
          set sum [expr {[dict exists [set $kind] $column,$row] ? [dict get [set $kind] $column,$row] : 0.0}]
          dict set $kind $column,$row [expr {$sum + $dx * $dy}]
        }
      }
    }
  }
  set ramp {{43 131 186} {90 165 181} {136 198 176} {181 226 167} {222 242 180}
            {254 232 160} {253 192 122} {249 150 88} {232 96 63} {215 25 28}}
  set pixels [dict create]
  set values {}
  set histogram [lrepeat 10 0]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set free [expr {$bin * $bin - ([dict exists $blocked $column,$row] ? [dict get $blocked $column,$row] : 0.0)}]
      set box [list [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
      if {$free < 0.25 * $bin * $bin} {
        paint pixels $scale $box {90 90 90}
        continue
      }
      set value [expr {([dict exists $cells $column,$row] ? [dict get $cells $column,$row] : 0.0) / $free}]
      lappend values $value
      set level [expr {min(9, int($value * 10))}]
      lset histogram $level [expr {[lindex $histogram $level] + 1}]
      paint pixels $scale $box [lindex $ramp $level]
    }
  }
  png_write $path [expr {int($columns * $bin * $scale)}] [expr {int($rows * $bin * $scale)}] $pixels {255 255 255}
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set report [open $table w]
  puts $report [format "bins of %.1f um with at least a quarter free: %d" $bin [llength $values]]
  puts $report [format "mean %.3f, max %.3f" [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  for {set level 0} {$level < 10} {incr level} {
    puts $report [format "%.1f to %.1f: %d bins" [expr {$level / 10.0}] [expr {($level + 1) / 10.0}] [lindex $histogram $level]]
  }
  close $report
}
