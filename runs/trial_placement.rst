Trial placement of the 4-decoder build
======================================

Run: ``make place`` at commit bdc1a59, then global route on the placed
database. Timing with ideal clocks, scan flops and clock gates in, 5% derates
and 28 ps setup uncertainty.

.. image:: trial_placement.png
   :width: 600

Flops by unit: rotation red, pass-through and activation ingress along the
north edge, code ingress green at the south-west, reduction blue, accumulator
and result queue white at the east edge.

Timing::

    == slow setup WNS 55.6 TNS 0.0 hold WNS 10.7
    == fast setup WNS 285.4 TNS 0.0 hold WNS -14.6

The ten worst paths (+55.6 to +57.8 ps) are in the rotation and the decode,
not in the reduction: ``u_rotation.stride1`` to ``ab_wr_data`` (the pair stage
with rounding and saturation), ``stride4`` to ``stride1`` (strides 2 and 1 in
one cycle), and the 4-decoder half select into the weight decode. Each starts
at an x1 scan flop driving 9 to 17 loads over long wires (140 to 165 ps clock
to output), which repair after the clock tree can size up. The accumulator loop
(design review finding DR-12) had +54 ps.

Global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              858200        249928           29.12%             0 /  0 /  0
    M3             1166441        329709           28.27%             0 /  0 /  0
    M4              897973        163913           18.25%             0 /  0 /  0
    M5              943736        128541           13.62%             0 /  0 /  0
    M6              723824         69256            9.57%             0 /  0 /  0
    M7              725175         16650            2.30%             0 /  0 /  0
    Total          5315349        957997           18.02%             0 /  0 /  0

.. image:: trial_congestion_h.png
   :width: 600

Rotation band (findings DR-9 and DR-10): at the cuts near x = 56, 71 and
146 um the horizontal usage averages 51 to 65% with peaks of 97%, and under 1%
of the band's gcells reach 90%. Only 63% of the rotation flops fit in the 47 um
band, because the unit is larger than the plan assumed; the rest stand east of
it and beside the memories. A 60 um band put 76% of them in the band but lost
45 ps (WNS +11 ps), so the band stays at 47 um.

Not run here: the clock tree, routing and any sign-off check beyond the early
run.
