..
   ===========================================================================
   release_3.rst : first make signoff of release 1.1 from a clean checkout
   ===========================================================================

#################################################################
release_3: first make signoff of release 1.1 from a clean checkout
#################################################################

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran from a fresh clone
of commit ``7eb328e`` into an empty build folder, from 01:55 to 03:20 UTC
(85 minutes, with the CI run of commit ``760a656`` and other work beside it
on the same machine). It rebuilt release 1.0's layouts, built the bank ECO
and the top of release 1.1 on them, and signed off both levels of 1.1:

.. code-block:: text

   SIGNOFF PASS dcache_bank-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dcache_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The project's checks passed but for the power step, and make ended with
status 1.

1. The failed step
==================

The power step of release 1.1 (``eco-signoff-power``) failed on two faults
of its own rules, not of the design::

   POWER FAIL: .../build/eco/dcache_bank/6_final.spef is missing or empty
   FAIL: IR share: .../build/signoff/dcache_bank_eco/report.json is not a report of dcache_bank_eco

The release's final bank stage writes the layout tool's own extraction as
``6_final.spef``, which the power runs read with the bench's activity. The
ECO's final stage wrote no such file. The IR share was told the bank's
configuration file name, while the configuration names itself
``dcache_bank-eco``, as its report says. Commit ``0ba0214`` writes the
parasitics in the ECO's final stage as the release's final stage does, with
the final DEF unchanged (sha256 ad51dbb1 before and after), and gives the IR
share the configuration's own name.

2. After the fix, on the same build
===================================

The ECO's final stage and the power step were run again on this build with
the two changed files of commit ``0ba0214``. They passed:

.. code-block:: text

   PASS: power shares: idle 4.9% (at most 15%), quarter load 36.0% (at most 40%)
   PASS: IR share: worst rail VSS at 0.900% (at most 1.6%)

``signoff run --release`` then passed at both levels on this build, its
figures compared with the ones that the run recorded
(``signoff/reports/release_bars_release_3.txt``):

.. code-block:: text

   SIGNOFF PASS dcache_bank-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dcache_eco: 31 passed; not applicable: lock, rebuilt, faults

The release itself was built again from a clean checkout of commit
``0ba0214`` (run release_4), whose layouts are those of this run byte for
byte.
