P19: constraints read after the parasitics, two lanes
=====================================================

Once the clock tree is built, the SDC counts each port budget from the
register nearest the mean clock arrival, and it picks that register when it
is read. Every stage from the clock tree on read the SDC before its
parasitics, so the budgets counted from a register picked on unextracted
latencies. Run record P18 shows the effect at four lanes (the ECO read the
worst fast hold as +0.089 ns, sign-off +0.036 ns).

In P19 every stage from the clock tree on loads its parasitics first and
then reads the SDC (``read_constraints`` takes the loading script).
``tamarack_eq`` was rebuilt with it from the clock tree stage on, and
``make signoff SIGNOFF_FLAGS=--release`` was run on the result. The
stages before the clock tree gave the same files as P18, as expected, since
their clocks are ideal.

==================  ==================  ==================
stage               P18 setup / hold    P19 setup / hold
==================  ==================  ==================
clock tree          +0.567 / +0.073     +0.567 / +0.073
global route        +0.072 / +0.017     +0.081 / +0.098
detailed route      +0.076 / -0.065     +0.243 / +0.076
route repair, 1     +0.246 / +0.091     +0.191 / +0.092
route repair, 2     +0.488 / +0.094     +0.481 / +0.100
ECO                 +0.113 / +0.101     +0.154 / +0.101
sign-off            +0.113 / +0.101     +0.154 / +0.101
==================  ==================  ==================

Setup is the slow corner and hold the fast corner, in ns. Up to route
repair the flow's figures are at nominal RC; the ECO and sign-off rows are
at the sign-off's RC corners. Hold repair at global route now reaches its
margin, where it had stopped at +0.017 ns, and the detailed route shows no
hold miss, where P18's showed one at an SRAM input (its cause was not
traced). The ECO's figures equal the sign-off's to the picosecond, and
setup gained 41 ps at sign-off.

Sign-off::

    PASS  ir           2 of 2 items passed, 906 s
    PASS  lvs          11 of 11 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1056 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tamarack_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Power 42.54 mW, IR drop 0.117 %, 68,238 placed cells. Every own script of
``make signoff`` passed: view check, scan and reset checks, solver spread
1.132 ns (0.585 to 1.717 ns), utilization 61.9 % at the end and the clock
report.

Not checked
-----------

- The build folder had no lock beside it, so the lock check was not
  applicable.
- The four-lane level has not been run with this flow.
