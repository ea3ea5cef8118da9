Own checks on broken inputs
===========================

Each check of the project's own in ``make signoff`` must fail when its
input has the fault that it looks for. ``make bad-inputs`` (the last step of
``make signoff``, ``scripts/bad_inputs.py``) writes a broken copy of the
routed DEF, netlist or power results for each check, runs the check on it,
and passes only if every check fails with the message that names the
fault. A check that passes, or fails for another reason, makes the step
fail.

.. list-table:: Broken inputs, layout of commit 7ef7580, at 4 jobs of 2 threads
   :header-rows: 1

   * - Check
     - Broken input
     - Message
   * - Outline (``make routed-floorplan``)
     - die 10% wider
     - ``FAIL die aspect 1.540``
   * - Nothing on TopMetal2, spacing of wide lines
     - two 10 um VDD lines on TopMetal2, 200 um long and 3 um apart
     - ``FAIL 2 shapes on TopMetal2``, ``FAIL 1 pairs of 2 TopMetal2 lines``
   * - Utilization
     - 2,000 delay cells added
     - ``FAIL utilization 52.3%``
   * - Clock insertion and skew (``make clock-tree``)
     - ``clkbuf_2_1_0_clk``, one of the three second-level buffers, made
       ``sg13g2_buf_1``
     - ``FAIL slow func clk: ... insertion 1.602 to 2.722 ns, skew 1.120 ns``
   * - Clock trunk width (``make clock-trunk``)
     - ``clknet_1_0_0_clk`` without its nondefault rule
     - ``FAIL clknet_1_0_0_clk: ... 0.200 um wide on Metal5 ..., 0.400 wanted``
   * - Supply EM (``make supply-em``)
     - every current of the IR solution times 3
     - ``FAIL VDD worst wire: 100.8% of the DC limit``
   * - BIST power against the peak workload (``make bist-power``)
     - peak workload power set to 40 mW in a copy of the run's report
     - ``FAIL BIST run 53.57 mW, peak workload 40.00 mW``
   * - Scan shift (``make final-netsim``)
     - one scan register's scan enable tied low
     - ``scan shift: 7 passed, 1 failed``
   * - Unknown outputs after reset
     - ``cand_ready`` left undriven
     - ``cand_ready: 3867 samples, 3867 unknown``

The whole step took 3.5 minutes, most of it the BIST power run (180 s).
The SVF replay already runs its own broken case in every run, with one
macro's read data stuck, and must fail on that macro's bit alone. The
equivalence check of the routed netlist was seen to fail on a netlist
with one gate changed (run record Equivalence of the routed netlist), and
the read-back of the hand-off netlist fails on any fill cell. The
netlist simulations were also seen to fail on broken global-route
netlists when they were written (commit 518ee08).

Later releases added four cases. The routed utilization under 51% has
1,000 scan flip-flops taken out (``FAIL utilization 50.4% on the routed
layout, at least 51%``), and the overflow check reads a copy of the
global-route log with an overflow message after its last route. Release
1.2 added the conversion fence, with one conversion cell moved 60 um into
the v channel (``FAIL conversion lanes fenced below the middle column's
south v row: 5483 cells, 1 outside``), and the strap rows, with a Metal5
strap through the south v row's pin-edge row (``FAIL 1 of 141 metal5 core
straps in the 4 gcell rows``). The clock-tree case now puts a delay cell
in place of the buffer, since the weakest buffer there raised the skew of
``spc8`` only to 0.595 ns in release 1.2's first run and the check passed.
In run release-1.2-spc the longest case was again the BIST power run
(438 s).

The step itself was seen to fail once with the EM case's currents left
unscaled::

   WRONG  supply-em  46 s  the check passed
   bad inputs: 8 of 9 checks failed as they must

The spacing rule of wide TopMetal2 lines is measured on TopMetal2, which
the block leaves empty, and held on TopMetal1 as well (0 pairs of 38
lines closer than 5 um on the routed layout).

The clock-tree case runs one corner and mode (slow, func) on the router's
extraction, since the sign-off run's extraction belongs to the unbroken
layout. The broken inputs cover the fault each check is for, not every
way in which its input can be wrong.
