# Signal pins at their places in the released abstract
# Every release keeps the pins of the first, so the integrator's floorplan
# takes a new release in place of the old one. The abstract is read for the
# signal pins only; supply pins come from the power grid.
set abstract [open $released_abstract]
set text [read $abstract]
close $abstract
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> abstract_width abstract_height]} {
    error "released abstract: no SIZE"
}
if {abs($abstract_height - $die_height) > 1e-3} {
    error "released abstract: $abstract_height um high, the die is $die_height um"
}

# A narrower derivative keeps the west pins and the east pins' heights, with
# the east pins on its own east edge. Along the south edge the pins keep their
# order: those from pins_south_shift_from east (the AHB group) move west with
# the east edge, by whole M5 tracks, and the rest close up in proportion.
set narrowing [expr {$abstract_width - $die_width}]
set south_track 0.048
set south_offset 0.012
set south_spacing 0.096
if {$narrowing > 1e-3} {
    set south_shift [expr {$south_track * round($narrowing / $south_track)}]
    set south_scale [expr {($pins_south_shift_from - $south_shift) / $pins_south_shift_from}]
}

set shapes {}
foreach {match name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
        error "released abstract: no shape for pin $name"
    }
    if {[llength [get_ports $name]] != 1} { error "released abstract: pin $name is not a port of $block" }
    lappend shapes [list $name $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

if {$narrowing > 1e-3} {
    set moved {}
    set south {}
    foreach shape $shapes {
        lassign $shape name layer x y width height
        if {$layer eq $pin_layer_south} {
            lappend south $shape
            continue
        }
        if {$x > $abstract_width - 1.0} {
            set x [expr {$x - $narrowing}]
        }
        lappend moved [list $name $layer $x $y $width $height]
    }
    set last_x -1.0
    foreach shape [lsort -real -index 2 $south] {
        lassign $shape name layer x y width height
        if {$x >= $pins_south_shift_from} {
            set x [expr {$x - $south_shift}]
        } else {
            set x [expr {$south_offset + $south_track * round(($x * $south_scale - $south_offset) / $south_track)}]
            if {$x < $last_x + $south_spacing - 1e-6} { set x [expr {$last_x + $south_spacing}] }
        }
        if {$x < $last_x + $south_spacing - 1e-6} {
            error [format "south pins: %s at %.3f um is closer than %.3f um to the pin before it" $name $x $south_spacing]
        }
        if {$x > $die_width - 0.5} { error [format "south pins: %s at %.3f um is past the east edge" $name $x] }
        set last_x $x
        lappend moved [list $name $layer $x $y $width $height]
    }
    set shapes $moved
}

set placed 0
foreach shape $shapes {
    lassign $shape name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}

set ports [llength [get_ports *]]
if {$placed != $ports} { error "released abstract: $placed signal pins placed, the netlist has $ports ports" }
puts "pins: $placed placed from $released_abstract"
