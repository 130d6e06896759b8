# ---------------------------------------------------------------
# held_wires.tcl: routed nets held as special wires
# ---------------------------------------------------------------

# The detailed router writes every net back. With the rules off it wrote
# the untouched trunk nets back at the minimum width, and dropped whole
# segments of 30 of them, with no edit at all in the session (run r06: 30
# open, 37 minimum-area markers). While
# the router runs, those nets are held as special nets: it reads special
# wires at their drawn width and never rewrites them, and the net's own
# wire waits detached.
proc hold_wires {names} {
    set block [ord::get_db_block]
    set layers [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set layers [$layer getId] $layer
    }
    set held {}
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]

        # Segments and vias
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$item cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
                } else {
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    hold_box $swire [$shape getTechLayer] $box
                }
            }
        }

        # Patches, which the path iterator skips: offsets from the point
        # before them, on the layer of a path that has no via before them
        # (wire opcodes 0 path, 1 and 2 joined paths, 4 x, 5 y, 7 and 8
        # vias, 14 patch)
        set layer ""
        set x 0
        set y 0
        set count [$wire length]
        for {set index 0} {$index < $count} {incr index} {
            set data [$wire getData $index]
            switch [expr {[$wire getOpcode $index] & 0x1f}] {
                0 { set layer [dict get $layers $data] }
                1 - 2 - 7 - 8 { set layer "" }
                4 { set x $data }
                5 { set y $data }
                14 {
                    if {$layer eq ""} {
                        error "flow: patch of $name after a via or a joined path"
                    }
                    set box [list [expr {$x + $data}] \
                        [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                        [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                        [expr {$y + [$wire getData [expr {$index + 3}]]}]]
                    hold_box $swire $layer $box
                    incr index 3
                }
            }
        }

        # The router reads the guides of special nets too and stops on
        # them (DRT-0218). It also writes back the stored access points of
        # their pins after it has replaced them, and crashes (signal 11 in
        # dbITerm::setAccessPoint), so those pins lose theirs.
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "flow: [expr {[llength $held] / 2}] nets held as special wires"
    return $held
}

# A special wire's width must be even: the shorter side, unless only the
# longer one is
proc box_direction {x0 y0 x1 y1} {
    set width  [expr {$y1 - $y0}]
    set length [expr {$x1 - $x0}]
    if {$width % 2 == 0 && ($width <= $length || $length % 2 == 1)} {
        return $odb::dbSBox_HORIZONTAL
    }
    return $odb::dbSBox_VERTICAL
}

proc hold_box {swire layer box} {
    # a box with two odd sides (a filler of trunk_stubs.tcl) is held one
    # unit wider, so that it gets an even width
    lassign $box x0 y0 x1 y1
    if {($x1 - $x0) % 2 == 1 && ($y1 - $y0) % 2 == 1} {
        set box [list $x0 $y0 [expr {$x1 + 1}] $y1]
    }
    if {[odb::dbSBox_create $swire $layer {*}$box STRIPE [box_direction {*}$box]] eq "NULL"} {
        error "flow: cannot hold [[$swire getNet] getName] on [$layer getName] at $box"
    }
}

proc release_wires {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
    puts "flow: [expr {[llength $held] / 2}] held nets released"
}
