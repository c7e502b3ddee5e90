s046: the register-port reset checked on the old constraints
============================================================

The functional SDCs gave ``cfg_rst_n`` the register port's budget, an input
delay of 2.25 ns max and 0 min on ``cfg_clk``, so it was timed as synchronous
data into the first stage of its reset synchronizer, hold included. The
integration notes and the Interface call it asynchronous. The locked limits of
the three levels now name the register port's signals, and ``cfg_rst_n``
falls under the general functional entry, which gives no port budget.

Before the SDCs were changed, the locked limits were copied (04146b2) and
``cfg_rst_n`` was listed in each level's configuration as a reset crossing in
functional mode beside ``core_rst_n`` (c9bcfbc). The crossing and constraint
checks then ran on the layouts of releases 2.2 and 2.3, rebuilt byte for byte
(standard DEF aa28b2d2..., run r024; compact a0c8ecd7..., run r027), with the
old SDCs:

.. code-block:: text

   signoff run signoff/LEVEL.toml --only crossings,sdc,constrained,exceptions

   PASS  crossings    11 of 11 items passed          (each level; reset/cfg_rst_n: 1 crossings)
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          20 of 21 items passed
         fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 2.25] ns against the mean clock arrival at SS)
   PASS  constrained  19 of 19 items passed
   SIGNOFF FAIL gmp (not signed off): 3 passed; failed: sdc

``gmp-fast`` and ``gmp-compact`` gave the same four lines. The crossing check
finds the structure that the entry claims, since the raw reset reaches only
the first stage of ``u_cfg_reset``. The SDC check fails on the input delay,
which no budget of the limits now allows. The constraint check passes either
way, because the input delay bounded the path too.

Fix
---

Both functional SDCs bound ``cfg_rst_n`` as they bound ``core_rst_n``: no input
delay, ``set_max_delay`` of one ``cfg_clk`` period (5000 ps) from the pin with
``-ignore_clock_latency``, and ``set_false_path -hold``. The shift SDC keeps
its input delay. Two flow changes follow from it. The placement report lists
``cfg_rst_n`` among the ports bounded by a maximum delay alone, and the shift
hold repair takes ``cfg_rst_n`` against ``cfg_clk``'s mean arrival, since the
functional SDC no longer repairs its hold and the shift SDC checks it. The
layouts that result are run r028.

.. list-table::
   :header-rows: 1

   * - Check, each level
     - old SDC, new limits and crossing entry
     - new SDC, new layouts (run s047)
   * - crossings
     - pass, ``reset/cfg_rst_n`` 1 crossing
     - pass, 11 of 11 items
   * - sdc
     - fail, ``input_delay/func: cfg_rst_n``
     - pass, 21 of 21 items
   * - constrained, exceptions
     - pass
     - pass, 19 and 3 items

Not run here: every other check. The layouts were not changed for this run.
