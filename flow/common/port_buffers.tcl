# ============================================================================
# port_buffers.tcl : port buffers held at their pins
# ============================================================================
# keep_port_buffers moves the one buffer on each port's net to the port's
# pin, wherever placement put it, and marks the net so that no repair puts
# a buffer on it or moves its ends. A long net between a port and its first
# cell reads as one lumped pin capacitance in the level's timing view, so the
# view then reads hold at that port several ps above sign-off (release 2.0
# record, views check). The clock ports keep their trees. Returns the number
# of buffers moved; the caller legalizes.

proc keep_port_buffers {skip} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set kept  0
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        $net setDoNotTouch 1
        incr kept
        set pin   [$bterm getBBox]
        set px    [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py    [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box   [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set high  [expr {[$box yMax] - [$box yMin]}]
        set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($py - $high / 2, [$core yMin]), [$core yMax] - $high)}]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 2.0 * $dbu} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "port_buffers: $kept port nets kept, $moved buffers moved to their pins"
    return $moved
}
