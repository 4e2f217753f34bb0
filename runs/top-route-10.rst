Top run 10: wide crossing wires in global routing (stopped)
===========================================================

Run 10 started the top from synthesis with the lane views of lane ECO 6
(``LANE_VIEWS`` given on the command line) and the non-default rule of
``flow/rdo_top/global_route.tcl``: 0.16 um wires with 0.072 um spacing on M6
and M7 for the 186 nets of the residual ports and of the lanes' scan pins.

Why: in top run 9 the residual wire ``res_header[5]`` ran 270 um over lane 3
at minimum width and took 310 ps with a slew of 903 ps at its register, and
a scan wire of lane 2 arrived with a slew of 1,132 ps. No buffer can stand
over a lane, so the wire's resistance has to come down.

What happened: the run reached global routing, where the router spent more
than 50 minutes in congestion iterations (top run 9 had finished global
routing in 7 minutes with no overflow) and gave up the rule on 10 residual
nets (GRT-0273, "to reduce congestion"). It was still in global routing
when the machine stopped; no figure of overflow or timing was written.

The congestion is at the residual pins, where the wide wires need more
tracks than the pin pitch leaves. The next run should try the rule on the
long crossings only, or the width without the extra spacing, and be judged
at global routing. The ECO changes for the top that came from run 9 (nets
over lanes and from ports kept as routed during repair, the notch's
obstructions released before the final report) are in the flow but have
not run to completion.
