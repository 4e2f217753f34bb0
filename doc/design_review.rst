Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through the requirements and the plan. A second reading
of the plan added cases C1 to C4. Each row gives the failing case, its
severity, what was done, and the test or run that covers it. Bench runs are
named by their plusargs in ``designs/rdo_top.json``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At MULTIPLIERS = 4 a row pass working on arriving beats takes one beat
       every six cycles, so an 8x8 candidate holds ``cand_`` for 48 cycles
       and the lanes reach only half the planned throughput.
     - serious
     - Each beat is written raw into the FT pair at link rate and the row
       pass reads it back. A 32x32 block fills the pair and is transformed in
       place.
     - ``+test=workload``: ``FIGURE res_beats_per_8x8 8`` and
       ``FIGURE cycles_per_8x8 96``
   * - R2
     - Two level buffers are too few: at MULTIPLIERS = 6 RDOQ of candidate
       n+2 needs lv0 before the copy of candidate n ends.
     - serious
     - lv0 and lv1 form one ring of 512 words. A candidate's words are freed
       by its own drop, or at the end of its copy on keep. Levels are gathered
       into whole words.
     - ``+test=workload`` (8x8) and ``+test=kept4x4``, where every
       candidate beats the last, and at MULTIPLIERS = 6 the same runs and
       ``+test=sustained`` (TUs of sixteen kept 8x8 candidates) in ``make
       bench-multipliers``
   * - R3
     - A group's context set and significance pattern depend on the last
       decision of the group before, so pricing its first coefficients early
       gives wrong levels or costs three cycles a boundary.
     - serious
     - The gt1 entries of both possible context sets are prefetched during
       each group, and a group's first coefficient is priced for the four
       outcomes and selected in the loop cycle.
     - ``+test=groups`` (model cases with a group ending on a level of 2
       or more, a group whose only nonzero level is its last decision, and
       group (0,0) with its right neighbour coded and its lower one not,
       luma and chroma)
   * - R4
     - A lambda write or a refresh in the middle of a TU prices its
       candidates with two different settings.
     - serious
     - Dispatch samples the registers at the first beat of each TU and the
       lanes latch them with each candidate. A refresh waits for the TU
       boundary and for every lane's RDOQ to drain.
     - ``+test=settings`` (register writes during a TU),
       ``+test=refresh`` (single and back-to-back refreshes) and
       ``+test=aresetn`` (aresetn at clk offsets 0 to 11 of a TU)
   * - R5
     - A clk reset at beat 40 of a refresh shifts both tables when the
       entropy coder resumes at beat 41. A beat taken in the first cycle
       after reset is lost if the lanes leave reset later.
     - serious
     - Every unit leaves reset four cycles after the pin. After rst_n the
       loader discards words until a header word (``rt_data[31]`` set), and
       ``res_ready`` stays low until a whole refresh has landed.
     - ``+test=rst_n``
   * - R6
     - A one-cycle clk event between two aclk edges is lost, and a one-aclk
       command lasts two clk cycles and acts twice.
     - serious
     - Counters and sticky flags live on clk and AXI reads sample them.
       Commands cross by a toggle and act once.
     - ``+test=axi`` and ``+test=counters`` (counts of back-to-back
       events, one clear while idle and one during traffic)
   * - R7
     - A limit of 384 cycles times multipliers fails MULTIPLIERS = 5, where
       the engine needs 80 cycles.
     - serious
     - The limit is 96 cycles at MULTIPLIERS = 4 (16 x ceil(24 / M)). Note
       that our engine gives each multiplier whole outputs, so M = 5 needs 96
       cycles, not 80. The setting is 4.
     - ``+test=workload`` at MULTIPLIERS = 4; ``make bench-multipliers``
       (``+test=workload`` and ``+test=sustained``) at 6
   * - R8
     - ft0 and ft1 side by side, both R0, put the east macro's pins against
       the west one's back.
     - serious
     - Each lane column is one macro wide with its pins toward the centre:
       west column MY (lv0, lv1, sig, gt1), east column R0 (ft0, ft1, it0,
       it1).
     - ``scripts/check_floorplan.py`` in CI holds every macro's pin edge
       to face rows. Lane global route ended with no overflow
       (``runs/lane-route-4.rst``, and again with the array-mapped netlist
       in ``runs/lane-route-9.rst`` and ``runs/lane-route-10.rst``, with
       M2 held back to 0.35) and detailed routing with no violation
       (``runs/lane-route-5.rst``).

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - case
     - severity
     - outcome
   * - Macro power is 89.4 mW, not 80 mW.
     - minor
     - The grid is sized from 89.4 mW.
   * - 26,000 cells at 0.131 um2 each is too small a lane once scan flops are
       counted.
     - minor
     - The lane is sized from the first synthesis (``runs/``).
   * - About 740 lane ports of lanes 0 and 1 and 107 AXI nets meet at one
       channel mouth.
     - minor
     - Top nets rise to M6 and M7 at the pins and cross the lanes.
   * - A refresh can wait for ``lvl_`` to drain.
     - minor
     - ``doc/interface.rst`` requires the entropy coder to keep taking
       ``lvl_`` during a burst. ``+test=backpressure`` holds ``lvl_ready`` low for 4,200 cycles
       with a refresh waiting.
   * - The aclk tree had no insertion target.
     - minor
     - It is built to the clk tree's insertion at the top's registers.
   * - A TU closed on its last-candidate flag can lose a late cost.
     - minor
     - Costs are counted per TU slot against the number of candidates.
   * - Costs that arrive together must be compared as one minimum.
     - minor
     - ``rdo_decide`` compares them in one step. ``+test=ties``.
   * - The 96-cycle figure leaves no margin.
     - minor
     - The engines alternate passes of two candidates so that the multipliers
       never idle.
   * - TUs of mixed sizes that finish out of order stall lanes.
     - performance
     - Accepted. TUs leave in dispatch order.
   * - At 32x32 the forward engine idles while RDOQ reads the pair.
     - performance
     - Accepted.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - C1
     - After rst_n the loader cannot tell a new ``rt_`` burst from the tail
       of a cut one.
     - serious
     - Fixed in the specification before the RTL: the header word has
       ``rt_data[31]`` set and entries have it clear. The loader discards
       words until a header.
     - ``+test=rst_n``
   * - C2
     - A reset in mid-candidate leaves the residual stream misaligned.
     - serious
     - Fixed in the specification before the RTL: ``res_header`` carries
       ``sop`` on the first beat of every candidate, and after a reset
       dispatch discards beats until ``sop`` with candidate index 0.
     - ``+test=rst_n`` (rst_n at three offsets inside a candidate)
   * - C3
     - Nothing keeps the number of open TUs below the number of tags.
     - serious
     - Fixed in the specification before the RTL: at most eight TUs are
       open, each in a slot assigned by dispatch, with their winner levels in
       one ring. The tag is payload only. Two slots, the first rule, held
       throughput to a third of the lane rate (``runs/top-open-tus.rst``).
     - ``+test=workload``, ``+test=sizes``
   * - C4
     - clk/aclk hold is signed off with no skew between the two clock ports.
     - serious
     - ``doc/interface.rst`` states 20 ps (func) and 50 ps (shift) of port
       skew, the SDCs add it to the inter-clock uncertainty, and every scan
       chain holds one clock only.
     - ``signoff run`` timing at both modes
