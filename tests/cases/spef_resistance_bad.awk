# every resistor of a SPEF a quarter higher, about what the fitted via values of release 1.0 gave
/^\*RES/ { resistors = 1; print; next }
/^\*/ { resistors = 0 }
resistors && NF == 4 { $4 = $4 * 1.25 }
{ print }
