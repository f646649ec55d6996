# Legalization after the tree and repairs

# Legalize, allowing the level's own displacement where it sets one
proc legalize {} {
    if {[info exists ::place_max_displacement]} {
        detailed_placement -max_displacement $::place_max_displacement
    } else {
        detailed_placement
    }
}
