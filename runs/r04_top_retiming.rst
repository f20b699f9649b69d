R04 Top retiming for placement
==============================

After R02 the top's functional paths missed by up to 394 ps once placed. Each
failing path was read from the placed database with ``scan_en`` and
``test_mode`` held at 0 and the scan ports left out, and fixed in the RTL at
its cause (commits 3c5d3a1 and 91fc54c).

.. list-table::
   :header-rows: 1

   * - Path
     - Fix
     - Before (ps)
     - After (ps)
   * - descriptor write data into the descriptor SRAM (east end)
     - descriptor captured while the header waits, the late decision only
       sets a valid bit, one more register carries it east
     - -393.8
     - +172.4
   * - core reset synchronizer into the top units
     - one register copy of the reset per unit
     - -312.4
     - above +60
   * - block start into the slice gate counters
     - start registered first
     - -164.5
     - +28.8
   * - trailer into the top's counters and open-block count
     - events registered on the way, open blocks as blocks in less trailers
       out
     - -173.9
     - +194.5
   * - header decision into the query valid flags and the pending commit
     - commit arbitration from registers
     - -99.1
     - +448
   * - merger take into the row credits and fill counts
     - next heads chosen into registers, fill level as two flags
     - -116.6
     - +346
   * - merger head choice (new after the change above)
     - marker flag after the head registered
     - -3.7
     - -0.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed WNS, functional (ps)
     - -393.8
     - -0.1
   * - placed TNS, functional (ps)
     - -17,994 (183 endpoints)
     - -0.1 (1 endpoint)
   * - worst slack at synthesis (ps)
     - -5.0
     - +43.9
   * - cells at synthesis
     - 22,758
     - 22,509
   * - placed standard cells
     - 54,366
     - 53,473

All twelve bench runs pass on the retimed RTL (workload 7981 points per
kcycle, worst latency 21 cycles on the malformed run, 19 elsewhere).

Open after this run
-------------------

* The synthesis slack goal of +150 ps is not met (+43.9 ps, worst path the
  merger's head choice).
* The result moves with small netlist changes: a variant with a copy of the
  head choice gained 10 ps at synthesis and lost 246 ps after placement,
  because the descriptor pipeline registers clustered mid-die instead of near
  the SRAM at the east end. Placement bounds for those registers are the next
  step.
* The core reset now reaches the top's units one cycle later, so
  ``m_axis_tvalid`` falls four cycles after ``rst_n`` falls (the interface
  allows eight).
