..
   ===========================================================================
   release_6.rst : release 2.0, make signoff from a clean checkout
   ===========================================================================

###############################################################
release_6: release 2.0, make signoff from a clean checkout
###############################################################

``make signoff SIGNOFF_OPTIONS=--record`` ran from a fresh clone of commit
``f72fccb`` into an empty build folder, from 12:57 to 14:28 UTC (91
minutes), on 4 threads, with CI beside it for its last 35 minutes. It laid
out both levels of release 2.0 from the sources, signed off both, ran the
project's checks with the gate-level simulation with delays, and wrote the
hand-off. make ended with **status 0**. Release 2.0 is declared on this
commit. CI (``.ci/run`` in a fresh clone of the same commit, with an empty
``HOME``) passed beside it in 33 minutes.

Every layout equals release_5's byte for byte: the bank's final DEF
(sha256 ``34f1dfd5``), the top's final DEF (``3933c0c1``) and the top's
merged GDS (``bfd34397``). Every figure that the sign-off command reports
equals release_5's at both levels, but the simulator's run times, and the
record that the run wrote into ``runs/signoff.csv`` equals the committed
file.

1. Sign-off
===========

Both levels pass in their three modes at the slow, typical and fast
corners:

.. code-block:: text

   SIGNOFF PASS dcache_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcache: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``signoff run --release`` then ran on the same build, each level into a
folder of its own, in 17 and 21 minutes:

.. code-block:: text

   SIGNOFF PASS dcache_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dcache: 30 passed; not applicable: lock, frozen, rebuilt, faults

The excerpts are ``signoff/reports/dcache_bank_release_6.txt``,
``signoff/reports/dcache_release_6.txt`` and
``signoff/reports/release_bars_release_6.txt``. The mutant checks caught 26
of 30 in the bank (19 of 20 in control) and 27 of 30 in the top (19 of 20),
as in release_5. The figures of the routed levels are those of Table 1 of
release_5's record.

2. Checks of the project
========================

Every project check passed, with the figures of release_5 (Table 2 of its
record), and each check's bad inputs were rejected. The gate-level
simulation with delays, which failed in release_5, passed every run of both
corners, as run gate_delays_2 found on release_5's build. The table below
gives its figures.

.. table:: Table 1. Gate-level runs with delays, release 2.0

   ==================  ============================  ============================
   Run                 Slow corner                   Fast corner
   ==================  ============================  ============================
   traffic_random      pass                          pass
   traffic_directed    pass                          pass
   traffic_ahb         pass, port outputs low 4.955  pass
                       ns after each core reset,
                       20 synchroniser first-stage
                       checks apart
   mbist               pass, March C- on 16 SRAMs    pass
   scan_bank           pass, 2,882 flops             pass
   scan_top            pass, 19,764 flops            pass
   ==================  ============================  ============================

Every SDF row was applied but the 9 top port wires under half a time step,
at both corners, and every instance was annotated in full. The simulator
reported one infeasible pair of negative limits for each SRAM at the slow
corner, which the check prints and does not judge. The four bad SDF copies
of ``gate-delays-cases`` were rejected.

3. Clock insertion of the top
=============================

The top's mean clock arrival at its registers at the slow corner is 3.402
ns, against release 1.0's 3.020 ns (design review, W19). The capture clock
path of one register,
``u_writeback_queue.gen_bank[1].u_buffer.gen_slot[0].data1_q[51]``, was
timed on the routed tops of release 1.0 (run release_2) and of this release,
each on its sign-off parasitics at the slow corner. The clock tree stage
left the trunk's levels 2 to 7 smaller in release 2.0, as the table below
gives, and no later stage resized them. Both tops' clock tree stages have
the same settings, and the stage's log does not say why it chose the
smaller cells on the new placement.

.. table:: Table 2. clk_core trunk on one register's clock path, slow corner

   =======  ==================  ===============  ==================  ===============
   Level    Release 1.0 cell    Arrival (ns)     Release 2.0 cell    Arrival (ns)
   =======  ==================  ===============  ==================  ===============
   1        inv_8               0.098            inv_16              0.119
   2        inv_16              0.203            inv_8               0.229
   3        inv_16              0.405            inv_4               0.562
   4        inv_16              0.528            inv_4               0.831
   5        buf_16              0.727            buf_8               1.232
   6        buf_16              1.006            buf_8               1.655
   7        buf_16              1.340            buf_4               1.987
   leaf     clock pin           2.802            clock pin           3.262
   =======  ==================  ===============  ==================  ===============

The trunk reaches its sixth level 0.65 ns later in release 2.0, and the
lower levels, with two stages fewer above the register's clock gate, make up
0.19 ns. Setup, hold and the clock levels across the hierarchy meet, and the
port budgets count from the registers' mean arrival, so the longer insertion
costs no margin. Sizing the trunk changes the base layers and is left to the
next base-layer revision.

4. After the declaration
========================

Commits ``231e0c9`` and ``68d94dd`` set the top's dont-use list, signal
layers and router reserve in one file, and let the two pin checks share
one bad copy of the routed top. The top rebuilt from them on this run's
build gave the same placement DEF (``1a9fe0bf``) and final DEF
(``3933c0c1``), the probe's reports were unchanged, and the pin order and
the pin and outline checks passed and rejected their case. Commits
``be06ef2`` and ``c528bc6`` let the gate-level annotation check take the
simulator's time step from the run's record and the wrapper take the reset
limit from the bench. On this run's build every gate-level run of both
corners passed again, the four bad SDF copies were rejected, and the reset
check failed with its limit set to 4.0 ns.

5. Not run
==========

The functional ECO flow was not run on release 2.0 (design review, W21), and
no trial metal-only ECO was made on its layout.
