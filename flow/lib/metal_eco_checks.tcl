# Wire check of the metal-only ECO engine
# It stands apart from the engine so that a damaged database can be put
# through the same procedure.

proc check_wires {nets} {
    set opens {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend opens [$net getName]
        }
    }
    if {[llength $opens]} {
        error "ECO FAIL: nets without wires after routing: [join $opens]"
    }
}
