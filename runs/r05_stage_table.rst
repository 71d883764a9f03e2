r05: stage slack of every unit
==============================

The stage check used to hold only the six stages of the pixel pipeline to
the window of 0 to 222 ps and listed the other units by clock gate. It now
places every register of the design in a stage (``doc/plan.rst``, Pipeline
stages) and holds all 31 arithmetic stages to the window.

Run on the routed database of r04 (commit ``e9fb266``), the new table failed
on the solver's multiply-accumulate::

    solver partial     arithmetic    15     423.6  ...  FAIL
    solver result      arithmetic    30     235.2  ...  FAIL  u_solver.u_mac.partial_carry[7] -> u_solver.u_mac.result[15]
    FAIL: 56 registers have no stage, such as u_solver.u_mac.partial_carry[0]
    stages: 134 passed, 3 failed (31 arithmetic stages in the window check)

The patterns follow the RTL that this record leads to, so the 56 carry-save
registers of r04 had no stage and the partial stage held only its tag and
valid bit. By clock gate, the r04 partial stage had 103.2 ps of slack. The
result stage held a lone 28-bit carry-propagate add of the sum and carry
words, 235.2 ps short of filling the period, while the partial stage held
the partial products and five carry-save levels.

The last carry-save level was moved across the partial register into the
result stage: the partial registers now hold the three words of level four
(84 flip-flops in place of 56), and the result stage reduces them and adds.
The multiply-accumulate keeps its latency of three cycles, so the solver's
schedule, its sequence length and the pixel latency are unchanged. This is
the one RTL change after the freeze, and the stage check is its reason.

A build of the changed RTL through detailed routing, with the flow of r04,
gave (worst setup slack at the slow corner, extracted wires):

==================  ==========  ==========
Stage               r04 ps      after ps
==================  ==========  ==========
solver partial      103.2       155.2
solver result       235.2       100.0
pixel s1 to s6      24.3-79.4   31.1-50.1
all 31 arithmetic   --          25.7-192.2
==================  ==========  ==========

The model's tests, the twelve testbench runs, coverage, the mutants and the
equivalence of the placed netlist with the RTL passed on the changed RTL.
The signed-off figures of every stage are in the record of the sign-off run
that follows.
