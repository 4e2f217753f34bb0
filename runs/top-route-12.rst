Top run 12: lanes blocked to their outline (reverted)
=====================================================

Run 12 took the top from its floorplan to global routing, at 4 threads
beside the lane's detailed routing, with lane views after the lane's tree
whose LEF blocked M1 to M5 over the whole outline rather than over the
occupied area. The aim was to keep the residual wires off the 1 um strip of
M4 along lane 3's edge (``runs/top-route-11.rst``) and on M6, the layer
planned for crossings.

===========================  ====================  ====================
figure                       12a                   12b, M2 to M5 at 0.15
===========================  ====================  ====================
setup / hold after the tree  -96.3 / +10.0 ps      -120.3 / +10.0 ps
global route                 overflow 31 after 30  no overflow, 9 min 42 s
                             extra iterations,
                             stopped (GRT-0116)
setup before repair          n/r                   -311.5 ps
setup / hold after repair    n/r                   -265.6 / -9.9 ps
TNS after repair             n/r                   -3.74 ns
===========================  ====================  ====================

In 12a the overflow sat in the channel between lane 1 and T beside the
notch's corner (x 407 to 409 um, y 142 to 148 um, on M2, M4 and M6) and
beside the residual pins near y = 272 um. Giving up 15% of M2 to M5 instead
of 25% (12b) cleared it.

With the strip closed the residual wires end up slower, not faster. A
separate timing session on 12b's global-route parasitics shows the worst
path:

.. code-block:: text

   clock network delay (propagated)   843.5
   input external delay               360.0   1203.5
   res_data[82] (in)       68.9 fF    430.6   1634.1
   input119/Y (BUFx2)                 139.0   1773.1
   ... three buffers to u_dispatch/port_data[82]/D     1866.6
   capture clock                      728.3
   slack                                      -275.1

The port's wire carries 68.9 fF and takes 430.6 ps before its first buffer,
which stands in T. The input delay is counted from the reference register
that ``at_mean_arrival`` picks among the top's own registers, whose late
arrival is 843.5 ps, while the dispatch register's early arrival is 728.3
ps. The report credits no clock reconvergence between the two, so the 5%
derates on about 800 ps of clock latency take some 80 ps from every input
path, and the dispatch registers sitting about 30 ps ahead of the mean take
the rest. The top's clock latency is that long because its tree is delayed
to the lanes' registers; a shorter lane tree or a later clock on the
residual registers would give these paths the time back.

Decision: the change was reverted. The abstract's obstructions already cover
every shape of the lane (the occupied area, bloated), so wires in the strip
are legal, and closing it cost 36 ps of WNS and 2.9 ns of TNS at global
routing besides the lower adjustments. The top's flow is again that of run
11.
