# in_valid moved 4 um north along the west edge (4000 units at 1000 a micron)
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { moving = ($2 == "in_valid") }
moving && $1 == "+" && ($2 == "PLACED" || $2 == "FIXED") {
    $5 += 4000
    moving = 0
}
{ print }
