f001: the layer change's step 1 after a core reset
===================================================

Step 1 of the layer change (Integration, section Register port) waits until
``STATUS`` shows the old layer's last tile released, its slot's tile field
holding that tile's number and its loaded bit 0. A core reset leaves slot 0
at tile 0 and slot 1 at tile 1, both not loaded, so for a layer that ends on
the first or second tile after the reset the condition holds before the tile
has been loaded. Software then disables admission with every group of the
layer still in the list buffer, step 2's idle poll ends at once, and step 6
admits the layer's groups with the next layer's scales.

The run is an RTL simulation of commit 62dc793 with a bench written for it
and not kept in the repository. Both resets are applied, the start-up
sequence is written, neighbor search writes every list at once, and the MLP
engine starts after ``enable`` and holds word 1023 of each layer's first tile
until step 1 of the change before it has been acknowledged. Each result word
is compared with a reference that requantizes the group with its own layer's
scales. The first layer's scales clip and the second's do not, so step 2's
``saturated`` is compared too. Three layer plans were run: tiles 0 and 1 (11
groups) then 2 and 3 (13 groups), tile 0 alone then tile 1 alone then tiles 2
and 3, and tiles 0 to 2 then 3 and 4. Each ran with three seeds at 943 ps and
at 833 ps, in three timings: no delay, 2,000 cycles of software delay before
step 3, and 3,000 cycles of MLP-engine delay before word 1023.

.. code-block:: text

   STATUS first step-1 read of layer 0 = 00001841 (idle 1 refused 0 loaded0 0 loaded1 0 tile0 0 tile1 1 list_groups 24 ...)
   STATUS step 2 idle read of layer 0 = 00001841 (... list_groups 24 saturated 0 in_flight 0)
   RESULT scenario=two rule=slot ... groups=24 words=192 mismatched_words=88 mismatched_groups=11 change_fails=1 saturated_fails=1

A first fix waited for ``TILES`` to count the tile. It hung when the next
layer's first tile was loaded before the clear of step 3: in the plan with
tile 0 alone and tile 1 alone, and 2,000 cycles of software delay, tile 1 was
completely written at cycle 5,950 and the clear came at cycle 7,588, so
``TILES`` never counted tile 1 and the MLP engine waited for step 1 before
completing tile 2. That tile still read as loaded in step 5, since no group
is admitted while ``enable`` is 0:

.. code-block:: text

   STATUS step 5 = 00001149 (idle 1 refused 0 loaded0 0 loaded1 1 tile0 0 tile1 1 list_groups 17 ...)
   RESULT WATCHDOG scenario=one rule=tiles: out words 80, tiles sent 2, feat words 3071

The rule kept in step 1 waits, for such a layer, until ``TILES`` has counted
the tile since the last clear or a ``STATUS`` read has shown it loaded, and
only then polls for the released slot. Wrong groups, changes whose step 2 had
not sent every old group, and wrong ``saturated`` reads, for each of the 18
runs per row (three seeds, two periods, three timings):

.. list-table::
   :header-rows: 1

   * - Layer plan
     - Slot only
     - ``TILES`` only
     - ``TILES`` or loaded read
   * - tiles 0, 1 then 2, 3
     - 11 groups, 1 change, 1 read in every run
     - none
     - none
   * - tile 0, tile 1, then 2, 3
     - 5 groups, 1 change, 1 read (10 groups, 2 changes with the MLP-engine
       delay)
     - hung in the 6 runs with software delay, none in the rest
     - none
   * - tiles 0 to 2 then 3, 4
     - none
     - none
     - none

Not checked: the gate-level netlist, other clock ratios than 943 ps or
833 ps against 5 ns, a core reset alone in the middle of a frame, and lists
written later than the features. The bench is not in the repository, so this
record cannot be rebuilt by ``make``.
