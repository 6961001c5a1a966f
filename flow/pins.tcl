# Signal pins at their places in the released abstract
# Every release keeps the pins of the first, so the integrator's floorplan
# takes a new release in place of the old one. The abstract is read for the
# signal pins only; supply pins come from the power grid.
set abstract [open $released_abstract]
set text [read $abstract]
close $abstract

set placed 0
foreach {match name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
        error "released abstract: no shape for pin $name"
    }
    if {[llength [get_ports $name]] != 1} { error "released abstract: pin $name is not a port of $block" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}

set ports [llength [get_ports *]]
if {$placed != $ports} { error "released abstract: $placed signal pins placed, the netlist has $ports ports" }
puts "pins: $placed placed from $released_abstract"
