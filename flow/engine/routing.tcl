# cti_engine routing settings, shared by the route stages and the congestion picture

# Global route: the share of each layer's tracks that the router keeps free
# for the detailed router. M6 keeps less, because the clock trunks may use
# only M5 and M6, and where the bank buses fill M6 the trunks found no room.
# The last few overflows are left to the detailed router.
set routing_adjustment {M2-M5 0.25 M6 0.10}
set congestion_iterations 30

# Filler for every free site, widest first, in each flavour, since a
# filler must match the implant of the cells beside it
set filler_masters [lmap name {FILLER FILLERxp5} {lmap flavour {L R SL} {string cat $name _ASAP7_75t_ $flavour}}]
set filler_masters [concat {*}$filler_masters]
