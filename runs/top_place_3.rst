..
   ===========================================================================
   top_place_3.rst : top level with gates held to the corner regions
   ===========================================================================

##################################################
top_place_3: gates held to regions, lower density
##################################################

This run held the clock gates to their units' regions, spread placement to a
target density of 0.45 with routability-driven placement, and added timing
repair. Setup before repair was -5.00 ns, and repair left -1.04 ns (TNS
-141.1 ns). Overflow rose to 435,049. Spreading moved cells away from the
band's wires without relieving the vertical layers, so the settings were
reverted.
