..
   ===========================================================================
   top_place_4.rst : top level with corner registers allowed into the band
   ===========================================================================

####################################################
top_place_4: corner registers let into the band
####################################################

This run let the corner's registers follow their gates into the band's west
end, at a target density of 0.60, with timing repair. Setup was -3.67 ns
before repair and -2.04 ns (TNS -241.8 ns) after. Overflow reached 709,002.
The registers pulled the crossbar multiplexers further from the port pins,
and the settings were reverted.
