T7: antenna diagnosis at the top
================================

Runs T5 and T6 left one antenna violation at the top that the flow's own
check did not see. Both checks were run on the same database before any
change: the DEF that sign-off reads (``eco.def`` of T6), with the
technology, cell, SRAM and engine LEFs in the order that sign-off reads
them, and the flow's routed database ``eco.odb``. The flow checks after
detailed routing and again after the ECO stage, and both stages found no
violation.

.. table:: The net at ``ring_banks[2]`` ``B_ADDR[3]`` on the T6 wires

   ======================  ==============  ==============  ===============
   Check                   Metal2 ratio    Metal3 ratio    Cumulative
   ======================  ==============  ==============  ===============
   Flow, ``eco.odb``       not counted     193.68          195.51
   Flow, ``eco.def``       not counted     193.68          195.51
   Sign-off, ``eco.def``   48.50           174.03          222.53
   ======================  ==============  ==============  ===============

The database and the DEF give the same figures, so the DEF and the LEF
order are not the cause. The SRAM's LEF (the kit's, read by both) gives
the pin's gate area on Metal3 only (``ANTENNAGATEAREA 0.20085 LAYER
Metal3``), with partial metal areas on Metal2 and Metal3 inside the macro.
The flow's check leaves the routed Metal2 below the gate's layer out of the
sum, while the sign-off check adds it. Both agree that the wire is long:
the repair had run on the global routes only, with a 30% margin, and
detailed routing lengthened many nets past that margin. On the T6 wires
132 nets were above 140 (70% of the limit) by the flow's count and 109 by
the sign-off count, and 61 were above 170.

The flow now repairs antennas again after detailed routing, and after an
ECO's reroute, with the same margin (up to three rounds, each followed by
a detailed route when diodes are added). On the top the repair put layer
jumps on 136 nets in one round and added no diode; on the engine it put
jumps on two nets.

.. table:: Antenna ratios on the top's final wires, limit 200

   ======================  ==========  ==========  ==========  ==========
   Wires, check            Worst       Over 140    Over 170    Over 200
   ======================  ==========  ==========  ==========  ==========
   T6, flow                199.52      132         61          0
   T6, sign-off            222.53      109         46          1
   T7, flow                139.25      0           0           0
   T7, sign-off            138.59      0           0           0
   ======================  ==========  ==========  ==========  ==========

The sign-off antenna check of the top then passes (``signoff run
signoff/cnr_top.toml --only antenna`` at commit a982241), and the pending
row was removed. The whole sign-off of both levels on these wires is run
T9. The kit's antenna deck, made stricter as the sign-off notes for IHP
describe (a driver that only a higher metal joins is not counted), found no
marker in the top's GDS of T6 and none in the final GDS of run T9 (22
minutes).
