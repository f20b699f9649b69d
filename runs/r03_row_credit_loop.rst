R03 Sustained rate and the row credit loop
==========================================

The first full bench run (RTL at about commit 47c4605) passed every check but
measured a sustained rate below the specification's 95%:

.. code-block:: text

   FIGURE points_per_kcycle 7387          (92.3% of 8 points a cycle)
   FIGURE pass_all_points_per_kcycle 3511 (0.88 rows a cycle per slice)

Diagnosis
---------

Both figures were limited by the same loop. At 50% selectivity each slice
must deliver one row a cycle, exactly the rate of its row output. The slice
sends a row only while it holds a row credit, and the merger returned a credit
one register after it took the row. The round trip (credit register, spine
bank, slice boundary register, credit counter, row FIFO read, read register,
boundary register, spine bank, merger FIFO write) was 9 cycles against 8
credits, so a slice could send at most 8 rows in 9 cycles.

Fix
---

The merger sends the credit in the cycle that it takes the row (commit
5529ae1), which makes the loop 8 cycles, equal to the credits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``points_per_kcycle`` (workload)
     - 7387
     - 7981
   * - ``pass_all_points_per_kcycle``
     - 3511
     - 3923
   * - worst latency (cycles)
     - 19
     - 19

The sustained figure counts points over a window that opens and closes with
every stream buffer full, so it leaves out the fill and drain of the run.
Whole-block passing now runs at 0.98 points a cycle per slice, close to the
stated limit of one.
