# Top clock wire estimate before the tree is built

# Estimate clock wires on Metal4, where the router puts the top's long clock wires. The
# platform's clock wire estimate has 2.49 ohm/um; run 021's routed branch to the outer
# partitions (1.6 mm, 0.23 pF) had 0.62 ohm/um, as Metal4 has 0.63. At the old estimate the
# tree builder balanced those branches for four times their resistance, and once routed, the
# outer partitions' registers were clocked 0.7 ns ahead of the top's at the slow corner.
set_wire_rc -clock -layer Metal4
puts "Clock wires: estimated on Metal4 for the tree and its repair"
