Mutants over three draws
========================

``signoff run signoff/marlin_sle.toml --only mutants`` was run on commit c0f185a with the default
draw and with ``--seed 2`` and ``--seed 3``. Each draw took 345 to 400 s on 6 cores.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the bench changes (all, control)
     - After (all, control)
     - Verdict
   * - default
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - pass
   * - seed 2
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (1 proved equivalent, 2 set aside)
     - pass
   * - seed 3
     - 24 of 30, 14 of 20
     - 25 of 30, 17 of 20 (1 proved equivalent)
     - fails the all bar (83% against 85%)

The bench changes that the survivors called for were a power-monitor gain of 5/3 (a sign bit of the
power product), triggers L + 1 cycles apart (the update's early correction read), register writes
while running (the γ shadow copy), a request held through a cfg reset (the register port's armed
flag) and 96 lane resets in turn (the buffers' pointer clear). Each was confirmed by running that
mutant against the changed bench.

The survivors that are left, and why no port-level test was found for them:

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Place
     - Reason
   * - default 17
     - sle_update.sv line 220, a constant bit of the error window feed
     - read only with a filter of 5 or more taps
   * - default 104, seed 2 31
     - sle_update.sv line 291, the late pass's kill condition
     - after a late pass the specification allows the history of issued steps either way
   * - default 109
     - sle_update.sv line 186, a clear term of the reading flag
     - the extra error-bank reads go to port 1, which only the update uses
   * - seed 3 27, 17, 98, 92
     - table read while stopped, end-early after issue, an unused flag, a FIFO cleared while stopped
     - judged equivalent by reading, not proved
   * - seed 3 10, seed 2 95
     - the register port's toggles
     - they act on edges, so inversion or no clear is invisible in two-state simulation
   * - seed 2 13, seed 3 11
     - clock gate enables held open
     - only power changes
   * - seed 2 14, seed 3 13
     - a reset synchronizer released an edge early
     - the flush and hold handshake absorbs it
   * - seed 2 108, seed 3 96
     - a stop in the cycle a short collection ends, a flush after a core reset
     - not seen at the ports

CI runs the default draw, which passes. The seed 3 miss stays listed here and in the README.
