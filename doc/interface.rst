Jackstay-RDO interface
======================

The block has three valid/ready links on ``clk``, an AXI4-Lite slave on
``aclk``, two synchronous active-low resets and the scan ports. A transfer
takes place on a rising edge of its clock where both valid and ready are
high. A source never waits for ready before raising valid, and holds valid and
its data until the transfer.

Ports
-----

=================  ===  ======  ======  =====================================================
port               dir  width   clock   meaning
=================  ===  ======  ======  =====================================================
clk                in   1               core clock, 909 ps
aclk               in   1               AXI4-Lite clock, clk divided by two, rising edges aligned
rst_n              in   1       clk     synchronous reset of the clk domain, active low
aresetn            in   1       aclk    synchronous reset of the aclk domain, active low
res_valid          in   1       clk     residual beat offered
res_ready          out  1       clk     residual beat accepted
res_data           in   128     clk     eight 16-bit residual samples
res_header         in   24      clk     candidate header, read on beats with sop set
lvl_valid          out  1       clk     level word offered
lvl_ready          in   1       clk     level word accepted
lvl_data           in   64      clk     four 16-bit levels of the winner
lvl_last           out  1       clk     last word of the TU
lvl_candidate      out  4       clk     winner's candidate index, held through the TU
lvl_cost           out  32      clk     winner's cost, held through the TU
lvl_tag            out  8       clk     TU tag from res_header, held through the TU
rt_valid           in   1       clk     rate-table word offered
rt_ready           out  1       clk     rate-table word accepted
rt_data            in   32      clk     header word or table entry
rt_last            in   1       clk     last word of a refresh burst
s_axi_aw*          in   12      aclk    write address (awvalid, awready, awaddr)
s_axi_w*           in   32      aclk    write data (wvalid, wready, wdata, wstrb)
s_axi_b*           out  2       aclk    write response (bvalid, bready, bresp)
s_axi_ar*          in   12      aclk    read address (arvalid, arready, araddr)
s_axi_r*           out  32      aclk    read data (rvalid, rready, rdata, rresp)
scan_en            in   1               scan shift enable, 0 in functional mode
scan_in            in   18              scan chain inputs
scan_out           out  18              scan chain outputs
=================  ===  ======  ======  =====================================================

(``lvl_data`` is an output.) The fields of ``res_header``, the packing of
residuals and levels and the refresh burst are defined in
``doc/specification.rst``.

Residual link
-------------

``res_ready`` is low while the clk domain is in reset, and after every reset
of the clk domain it stays low until a complete refresh has been written into
every lane. After a reset the block discards accepted beats until one with
``sop`` set and ``cand`` equal to 0, which starts a TU. A beat without ``sop`` where a candidate of an open TU should start is treated
in the same way: it sets ``ERRORS.res_framing``, closes the TU with the
candidates started so far, and dispatch discards beats until the next TU.

At most eight TUs are open inside the block at once, a TU being open from its
first beat until its last level word has left on ``lvl_``. The winner levels of
the open TUs share 512 words (N*N/4 words a TU, so one 32x32 TU takes half),
allocated in TU order. The first beat of a TU that finds no free slot or too
few free words waits with ``res_ready`` low. The exception is the beat after
one that breaks the framing or is discarded (see below): the block takes it
before it has read that beat, so the first beat of the next TU can be taken
with eight TUs open, too few words free, a refresh waiting or being written,
or incomplete tables. It then waits inside the block, with ``res_ready``
low, until its TU could start, and its TU is priced with the tables in force
when it is dispatched.

From the second edge after a refresh's header word, no TU starts, except
such a first beat, until the refresh has been written (see below).
``res_ready`` is decided a cycle ahead, so a first beat can still be taken at
the edge after the header word, and its TU is priced with either the old or
the new tables.

With ``lvl_ready`` high, a lane prices an 8x8 candidate in 96 cycles at
MULTIPLIERS = 4 when TUs have four candidates or more. Eight open TUs do not
cover the time from a TU's first beat to its last level word, so TUs of
fewer candidates take more cycles a candidate.

Between two candidates of a TU, the next beat starts the next candidate
whatever its ``cand`` field. A beat with ``sop`` set inside a candidate is
discarded and sets ``ERRORS.res_framing``. The cut candidate is completed with
filler beats so that no lane waits, its cost still counts (and it counts in
``CAND_COUNT``), and the TU is
closed with the candidates started so far. Dispatch then discards beats until
one with ``sop`` set and ``cand`` equal to 0. At a TU boundary, a beat that is
not ``sop`` with ``cand`` equal to 0 is discarded and sets
``ERRORS.res_framing``, except while dispatch is already discarding after a
reset or an earlier framing error. A framing error is flagged when dispatch
takes the faulty beat, which can be after a refresh that the beat waits
behind, so an ERRORS write made meanwhile does not clear it.

Level link
----------

Each TU gives exactly N*N/4 words on ``lvl_``, the last with ``lvl_last``
set, in the order in which the TUs started on ``res_``. ``lvl_candidate``,
``lvl_cost`` and ``lvl_tag`` are valid with every word and constant through a
TU. ``lvl_ready`` may stay low for any time. Note that a refresh can wait for
``lvl_`` to drain, because the lanes' level buffers fill up behind it, so the
entropy coder must keep taking words on ``lvl_`` while it waits for
``rt_ready`` during a burst.

Rate-table link
---------------

A refresh is one burst of 129 words: a header word with ``rt_data[31]`` set,
then 128 entries with ``rt_data[31]`` clear, the last one with ``rt_last``
set. The block accepts the header word at once, then holds ``rt_ready`` low
while dispatch finishes the TU that it is sending, stops at the TU boundary,
and every lane finishes RDOQ on every candidate that it holds. The entries are
then accepted at up to one a cycle and written into all four lanes. Dispatch
resumes after the last entry. A refresh that arrives while no TU is being sent
waits only for the lanes. STATUS.refresh_waiting is high from the header word
until the last entry is written.

``rt_last`` must be on the 128th entry. An entry with ``rt_last`` before the
128th, or a 128th entry without it, ends the burst at once and sets
``ERRORS.rt_length``, and the words up to the next header word are
discarded. A header word inside a burst sets ``ERRORS.rt_length`` and starts
a new burst unless it has ``rt_last`` set, and a header word with
``rt_last`` set is a burst with no entries and sets ``ERRORS.rt_length``.
The tables are then incomplete: a TU being sent is finished and priced, and
no new TU starts, except the first beat after one that breaks the framing
or is discarded (see the Residual link), until a complete burst has been
written. A word with ``rt_data[31]`` clear where a header is expected is
discarded.

After a reset of the clk domain the loader discards words until one with
``rt_data[31]`` set, so the tail of a burst cut by the reset is never taken as
a refresh, while a whole burst that starts in the first cycle after the reset
is taken whole.

AXI4-Lite slave
---------------

The slave takes one access at a time. A write needs both its address and its
data, which may arrive in either order or together. Reads and writes are
served in turn, and a read waits for a write in progress. A read whose
address is taken at the same edge as a write's address or data waits for
that write, and a read taken before either half of a write is served first. All registers are 32
bits wide at word addresses. An address with ``addr[1:0]`` not zero gets
SLVERR, and an address outside the map gets DECERR with read data 0. ``wstrb``
selects the bytes written. A misaligned address gets SLVERR even when it is
also outside the map, and SLVERR and DECERR reads return 0. A write to a
read-only register is answered OKAY and changes nothing. Every ready and valid
of the slave is low while the slave is in reset (see Resets). ``bresp``, ``rresp``
and ``rdata`` are defined only while their valid is high, and ``bresp`` is
unknown after reset until the first write response.

=======  =============  ======  ===========  ================================================
offset   name           access  reset        contents
=======  =============  ======  ===========  ================================================
0x000    ID             RO      0x4A520001   block identifier and version
0x004    CTRL           RW      0x00000001   [0] rdoq_en; [8] count_clear, write 1, reads 0
0x008    LAMBDA         RW      0x00000100   [23:0] lambda, unsigned, 8 fractional bits
0x00C    RDOQ_WEIGHT    RW      0x00000400   [15:0] RDOQ distortion weight w
0x010    STATUS         RO      0x00000000   [0] tables_valid, [1] refresh_waiting, [2] busy
0x014    ERRORS         RW1C    0x00000000   [0] res_framing, [1] rt_length, [2] lane_error
0x018    TU_COUNT       RO      0x00000000   TUs whose last word has left on lvl_
0x01C    CAND_COUNT     RO      0x00000000   candidates dispatched to the lanes
0x020    REFRESH_COUNT  RO      0x00000000   complete refreshes written
=======  =============  ======  ===========  ================================================

Register bits not listed read 0 and ignore writes. TU_COUNT, CAND_COUNT and
REFRESH_COUNT are 32-bit counters that wrap to 0. STATUS.busy is high while
a TU is open, a refresh is in progress, or a lane is not idle; a TU's first
beat that waits inside the block counts as an open TU. STATUS.tables_valid
is high while the tables hold a complete refresh: it falls when a refresh
starts writing its entries or a burst fails, and rises with the last entry
of a complete burst. STATUS.refresh_waiting falls when the burst completes or
fails.

CTRL, LAMBDA and RDOQ_WEIGHT live on ``aclk``. Dispatch samples them at the
edge where it accepts the first beat of a TU on ``res_``, and every candidate of that TU is priced with
those values, so a write during a TU takes effect at the next TU. The
register changes at the ``aclk`` edge at which the write's ``bvalid`` rises: a
TU whose first beat is taken at that edge or earlier gets the old value, and
a later one the new. STATUS,
ERRORS and the counters live on ``clk`` and a read samples them. Their reset is
``rst_n``. Each event is counted on the ``clk`` edge at which it happens, so
events on consecutive ``clk`` cycles are all counted.

Writing 1 to ``CTRL.count_clear`` clears TU_COUNT, CAND_COUNT and
REFRESH_COUNT exactly once, at the second ``clk`` edge after the edge at which
``bvalid`` rises, so a read issued after the response sees the clear.
Writing 1 to a bit of ERRORS clears it in the same way. An event in the cycle
in which the clear acts is counted after the clear. A clear written while the
clk domain is in reset has no effect.

Resets
------

Both resets are synchronous and active low. Every unit on ``clk`` enters and
leaves reset exactly four ``clk`` cycles after ``rst_n`` changes at the pin,
so that dispatch, the rate-table loader and the lanes leave reset in the same
cycle. The AXI4-Lite slave and its registers enter and leave reset two
``aclk`` cycles after ``aresetn`` changes. After power-up the outputs are
undefined until the first reset has acted, that is for five ``clk`` cycles
of ``rst_n`` low on the clk ports and three ``aclk`` cycles of ``aresetn``
low on the AXI4-Lite ports.

A reset of the clk domain alone empties the lanes, dispatch, the decision and
the winner buffers, drops every open TU and every level word not yet taken,
clears STATUS, ERRORS and the counters, and marks the rate tables incomplete
although the memories keep their contents. The registers on ``aclk`` keep
their values, and an AXI access in progress completes normally.

A reset of the aclk domain alone returns CTRL, LAMBDA and RDOQ_WEIGHT to their
reset values and ends any AXI access without a response. The clk domain goes
on, and the TU being dispatched keeps the values that it sampled. A clear that
was written before the reset and has not acted yet is lost.

In the first cycle after a reset ends a port accepts a transfer under its
ordinary rules: ``rt_ready`` and the AXI4-Lite ready signals may be high in
that cycle, and ``res_ready`` rises once a refresh has landed.

Clock ports
-----------

``clk`` and ``aclk`` come from one source through separate branches outside
the block, so their edges at the two ports can differ. The chip must keep the
skew between the rising edges of ``clk`` and ``aclk`` at the ports within 20 ps
in functional mode and within 50 ps in shift mode, where ``aclk`` bypasses the
divider. The SDCs add this skew to the uncertainty of every path between the
two clocks, on top of the 27 ps setup and 8 ps hold uncertainty, so that a path
between the clocks is safe at any skew up to the limit. Inside the block the
``aclk`` tree is built to the insertion delay of the ``clk`` tree at the top's
registers.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains 0 and 1
hold the top's own registers on ``clk`` and ``aclk``, and chains 2 to 17 are
the four lanes' chains in order (lane 0 chains 0 to 3 first). Every chain
holds registers of one clock only. The scan chain outputs are low in the RTL
and are connected when chains are stitched after placement.

Each scan flop shifts from its inverted output, so a chain inverts the data
once per flop. In shift mode ``scan_out[k]`` gives back ``scan_in[k]`` exactly
the chain's length later, in cycles of its clock, inverted when that length
is odd. The lengths follow the placement and are reported by
``scripts/scan_shift.py`` for each layout.
