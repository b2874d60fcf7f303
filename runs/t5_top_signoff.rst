T5 and T6: sign-off of the top level
====================================

Run T5 was the first full sign-off run of the routed top, after the scan
ports and the power grid had been fixed (setup +1.13 ns and no router
violation in the flow). It passed every timing, function and layout check
but two:

- ``antenna``: one net, ``ring_banks[2].u_ring_bank.u_macro/B_ADDR[3]``, at
  a ratio of 222.5 against 200 on Metal3.
- ``lvs``: the engine's sign-off folder had been emptied by a stray run
  while the top's run was going, so nothing showed the engine clean.

The DRC of T5 was stopped after an hour in the kit's extra rules, which a
release of over 10,000 cells leaves out too. The top's configuration now
leaves them out.

For run T6 the engine was signed off again (PASS, the same GDS and RTL as
T4) and the top's antenna repair margin went from 10% to 30%. The top was
rebuilt and signed off with ``--record``.

.. table:: Top sign-off figures (run T6)

   ===================================  ====================
   Figure                               Value
   ===================================  ====================
   Setup slack, slow corner             +1.161 ns
   Hold slack, fast corner              +0.043 ns
   Setup slack, shift mode              +18.56 ns
   Clock skew, latency                  0.134 ns, 2.256 ns
   Port register skew                   0.081 ns
   Clock slew (typical)                 61 ps
   Static IR drop                       0.587% (limit 2.0%)
   Power on the workload                116.4 mW
   Placed cells at the top              20,247
   Cells of both levels                 105,353
   DRC markers, router violations       0, 0
   Lines and branches covered           100%, 99.0%
   Mutants caught, all and control      96.7%, 100%
   ===================================  ====================

DRC (without the extra rules), LVS, levels and every timing check passed.
The antenna check still finds the same net at the same ratio::

   fail nets: 1 nets break an antenna rule: net5742 on Metal3 at
   ring_banks[2].u_ring_bank.u_macro/B_ADDR[3] (ratio 222.53, at most 200.00)

The 30% margin did not change it. The flow's own antenna check after
routing finds no violation on the same wires, and the kit's antenna deck,
made stricter as the sign-off notes for IHP describe, finds no marker in the
GDS of T6, so the checks read this net differently. The net stood in
``signoff/pending`` until run T7 found the cause and repaired it. The static drop of both levels adds up to 0.66%,
within the 3% per rail.
