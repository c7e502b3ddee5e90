r020: the roll-in with the serpentine scan order
================================================

The RTL of release 1.5 (d7d3536, the saturation flag rolled in) was laid out
with the flow of release 1.3 unchanged, before any fix, to see what the RTL
change alone does to the hold buffers. It has 4,421 links across clock gates
(4,853 in release 1.3) and 3,808 hold buffers (5,481), of which 2,065 serve
scan inputs alone (3,421). The crossing links took 0.47 buffers each, against
0.71 in release 1.3 and 0.45 in release 1.2, at a mean hold skew of 12.6 ps.
The netlist changed by five flip-flops and their logic, so the placement and
the tree differ from the first global placement on, and the buffers per
crossing link follow the tree's gated branches from layout to layout. Only
fewer crossing links lower the count on every tree, which run r021 then did.

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     4436       15     15     0.00     0.15      0.38   -19.99    43.25     1.49    29.89    15.09
   same_gate     1216       41     42     0.03     0.79      4.35   -16.01    44.52     3.06    27.36    15.46
   other_gate    4421     1802   2061     0.47     1.88     12.62    -7.87    51.29     2.58    24.66     9.78
   scan_in         16       15     75     4.69        -         -      0.0        -    24.67     31.3    17.57
   hold buffers: 3808 in the layout, 2193 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 479 memory_input 1124 mixed 140 scan_input 2065

The flow's final report gave setup +27.8 ps at SS and hold +9.8 ps at FF,
with no router marker. No sign-off and no power run were made on this layout.
