Trial synthesis and the choice of CODES_PER_CYCLE
=================================================

Run: ``make synth`` with ``CODES_PER_CYCLE`` at 8 and at 4, flow at commit
bdc1a59, ASAP7 LVT, slow-corner Liberty, adders mapped for speed without the
stock full-adder map.

========================================  ==============  ==============
Figure                                    8 decoders      4 decoders
========================================  ==============  ==============
all cells, with 6 memories                88,469          74,890
logic cells (no buffers, ties, memory)    83,917          71,812
flops                                     13,127          12,436
area with 7,838 um2 of memories           19,759 um2      18,029 um2
placed cells (no taps)                    87,993          75,747
========================================  ==============  ==============

Both builds are far above the 52,000-cell estimate. The rotation unit alone
maps to about 38,000 cells: 6,500 pipeline flops and about 8,500 adder bits,
each mapped as XNOR and majority gates. Four decoders come nearer the estimate,
so ``CODES_PER_CYCLE`` is 4. The block then decodes one flit of eight codes
every two cycles (32 weights a cycle), and the sustained workload still reads
``FIGURE decode_rate_pct 100.00``. Both builds are within the size limit of
1.5 times the specification's logic-cell figure.

The outline follows from the scan-replaced netlist of the 4-decoder build
(``flow/outline.tcl``)::

    Cells 11366.4 um2 with scan flops, memories 7838.4 um2, utilization 46.99%.
    export DIE_AREA = 0 0 250.290 166.860
    export CORE_AREA = 1.080 1.080 249.210 165.780

The plan's estimate was 228 x 152 um from 8,500 um2 of cells.

Not checked: the stock full-adder map (FAx1), which would lower the cell count
but was not timed.
