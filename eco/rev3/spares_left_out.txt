# Spares that the held-wire route of an earlier assignment could not reach, with the router's reason.
spare_g50_nand0 the router left a met1 short between its output and input A (nets of Y and A at 1429.3, 1027.0 um), in three rounds of release with no held net beside it
spare_g48_mux1 the cut of its tie branch left a met1 spacing fault on the group's tie net at 1449.3, 1168.0 um, which the router cannot mend on a held net
