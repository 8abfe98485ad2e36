Mwanza-CPR interface
====================

This is what is seen at the ports and registers of ``cpr_top`` and
``cpr_tile``. The arithmetic and control rules behind it are in the
specification (*Mwanza-CPR specification*).


Top ports
---------

=================  ===  =====  ======  ==============================================
port               dir  width  clock   function
=================  ===  =====  ======  ==============================================
``clk``            in   1              core clock, 1.25 GHz (0.8 ns)
``rst_n``          in   1              core reset, active low, asynchronous
``in_valid``       in   1      clk     a symbol is on ``in_data``
``in_start``       in   1      clk     the symbol is the first of a block
``in_data``        in   32     clk     ``{y_q, y_i, x_q, x_i}``, 8 bits each
``out_valid``      out  1      clk     a symbol is on ``out_data``
``out_data``       out  32     clk     derotated symbol, same format
``out_phase``      out  12     clk     estimate used for this symbol
``pclk``           in   1              APB clock, 200 MHz, asynchronous to ``clk``
``presetn``        in   1              APB reset, active low, asynchronous
``apb_sel``        in   1      pclk    PSEL
``apb_enable``     in   1      pclk    PENABLE
``apb_write``      in   1      pclk    PWRITE
``apb_addr``       in   12     pclk    PADDR, byte address, bits 1:0 ignored
``apb_wdata``      in   32     pclk    PWDATA
``apb_rdata``      out  32     pclk    PRDATA, 0 unless ``apb_ready`` is 1 on a read
``apb_ready``      out  1      pclk    PREADY
``apb_slverr``     out  1      pclk    PSLVERR, 0 unless ``apb_ready`` is 1
``scan_en``        in   1              scan shift enable, 0 in functional mode
``scan_in``        in   9              chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``       out  9              tied low in the RTL, stitched in layout
=================  ===  =====  ======  ==============================================

Symbol stream
~~~~~~~~~~~~~

* One symbol can enter in every cycle. Throughput is one symbol per cycle,
  sustained, with back-to-back blocks.
* A symbol on the input in cycle ``c`` is on the output in cycle ``c + 96``
  with ``out_valid`` high. There is no back-pressure.
* ``out_data`` and ``out_phase`` hold their last values while ``out_valid``
  is 0, and are 0 after reset.
* The estimate of a block is visible at the derotator 22 cycles after the
  block's last symbol was on the input (requirement 26).

Port timing
~~~~~~~~~~~

Speed grade 2.0 runs ``clk`` at 0.8 ns (1.0 ns in 1.x) and ``pclk`` at
5.0 ns. In scan shift both clocks run at 10 ns. The time that the logic
outside the block may take on each port counts from the mean clock arrival
at the block's port registers:

=======================  ========  ==============  ==========  ============
ports                    clock     func, 2.0       func, 1.x   shift
=======================  ========  ==============  ==========  ============
``in_*``                 ``clk``   320 ps          400 ps      4.0 ns
``out_*``                ``clk``   360 ps          450 ps      4.0 ns
``apb_*``                ``pclk``  2.5 ns          2.5 ns      4.0 ns
=======================  ========  ==============  ==========  ============

``rst_n`` and ``presetn`` are asynchronous and have no budget. The
integration notes give the clock arrival that the budgets count from.

APB
~~~

The slave follows APB3. An access starts when the slave sees ``apb_sel`` high
and has no access in progress, in the setup or in the access phase, and ends
with ``apb_ready`` high for one cycle of the access phase. Every access takes
wait states while it crosses into the core and back (typically 3 to 4
``pclk`` cycles). ``apb_slverr`` is high with ``apb_ready`` when the access
fails, and a failed access has no effect. A master that abandons an access
breaks APB3, and the outcome is given under Requests that meet on one
resource.

An access fails when:

* its address is not in the register map,
* it writes a read-only register,
* it writes a locked register while ``STATUS.busy`` is 1,
* the APB side sees the core in reset.


Registers
---------

Addresses are byte addresses. Bits not listed read 0 and are ignored on
write. Every register is 0 after ``rst_n`` unless stated.

============  ============  ======  ======  ============================================
address       name          access  locked  fields
============  ============  ======  ======  ============================================
0x000         ``ID``        RO              [31:8] 0x435052, [7:0] ``LANES``
0x004         ``CTRL``      RW              [0] ``run``, [1] ``track``, [2] ``hold``
0x008         ``STATUS``    RO/W1C          [0] ``busy`` (RO), [1] ``broken`` (sticky,
                                            write 1 to clear), [2] ``jump`` (sticky,
                                            write 1 to clear)
0x00C         ``SLICE``     RW      yes     [7:0] level ``A``, [8] ``qam16``
0x010         ``WINDOW``    RW      yes     [3:0] ``W`` - 1
0x014         ``FILTER``    RW      yes     [2:0] ``shift`` (``g``)
0x018         ``TILE_EN``   RW      yes     [15:0] one bit per tile
0x01C         ``LANE_EN``   RW      yes     [LANES-1:0] one bit per lane
0x020         ``EST``       RW      yes     [11:0] estimate; a write sets the filter
                                            accumulator to ``{value, 4'b0}`` and the
                                            tracking centre ``k`` to ``value[9:6]``
0x024         ``DECISION``  RO              [31] set after the first decision with a
                                            winner, [27:24] tile, [21:20] lane,
                                            [19:0] window sum of the last winner
0x028         ``COUNT``     RO              [15:0] whole blocks, [31:16] broken blocks,
                                            both wrapping
0x040 + 4t    ``GRID[t]``   RW      yes     tile ``t`` = 0..15: [11:0] angle ``phi``,
                                            [23:16] ``cos``, [31:24] ``sin``
0x080 + 4l    ``ROT[l]``    RW      yes     lane ``l`` < ``LANES``: [7:0] ``cos`` (``a``),
                                            [15:8] ``sin`` (``b``)
============  ============  ======  ======  ============================================

``COUNT`` and ``STATUS.broken`` change at edge 2, counted from the cycle
that ends a block (its 64th symbol, or the drop of ``in_valid`` or the
``in_start`` that breaks it). ``DECISION``, ``STATUS.jump`` and ``EST`` take a
block's decision at edge 21 after its last symbol.

``CTRL.hold`` freezes the estimate. A whole scored block that started with
``hold`` at 1 is decided, and ``DECISION``, ``COUNT`` and ``STATUS`` change as
usual, but the estimate, the Jones pair at the derotator and the tracking
centre keep their values.

``EST`` reads the estimate in force (``acc[15:4]``). ``COUNT`` and
``STATUS.broken`` count and flag every block, scored or not. A write to
``EST`` changes the estimate and the tracking centre but not the Jones pair
held by the derotator; the new estimate is used from the next block start
that reaches the derotator, and the next block scored in tracking is scored
around the written value.

``STATUS.jump`` is new in release 2.2, and the rest of the map is that of
2.1. A decision with a winner sets it when its phase error lies outside
-128 to +127 codes. The phase error is the one that the loop filter takes,
the winner's grid angle minus the estimate in force, modulo 1024 as a
signed number. In acquisition the flag marks a decision two grid steps or
more from the estimate. In tracking it sees only
part of the set's upper edge and none of its lower one, by the bound that
the specification gives (section Control, Phase jump flag). Like
``broken``, it returns to 0 with ``rst_n`` and keeps its value through
``presetn``.


Tile ports
----------

Every input goes to its first flip-flop, and every output comes from a
flip-flop, through one port buffer and no logic. Cycle numbers below are at the tile's ports.

==================  ===  ============  ===================================================
port                dir  width         function
==================  ===  ============  ===================================================
``clk``             in   1             core clock
``rst``             in   1             synchronous reset, active high
``scan_en``         in   1             scan shift enable, test enable of every clock gate
``scan_in``         in   2             two chains
``scan_out``        out  2             tied low in the RTL
``sym_valid``       in   1             a symbol is on ``sym_data``
``sym_start``       in   1             first symbol of a block
``sym_data``        in   32            symbol
``tile_en``         in   1             the symbol in the next cycle may enter
``lane_en``         in   LANES         lane enables, constant while scoring
``restart``         in   1             one-cycle pulse, clears window sums and fill count
``qam16``           in   1             16QAM slicer
``level``           in   8             slicer level ``A``
``window``          in   4             ``W`` - 1
``phase_cos``       in   8             tile phase ``c``
``phase_sin``       in   8             tile phase ``s``
``rot_cos``         in   LANES*8       lane ``a``, lane 0 in the low byte
``rot_sin``         in   LANES*8       lane ``b``
``hist_load``       in   1             load ``hist_metric`` as the old metrics
``hist_metric``     in   LANES*16      old metrics, lane 0 in the low half-word
``blk_valid``       out  1             one-cycle pulse: ``blk_metric`` is new
``blk_metric``      out  LANES*16      block metrics of the last whole block
``res_valid``       out  1             one-cycle pulse: the tile has a result
``res_lane``        out  2             winning lane
``res_sum``         out  20            its window sum
==================  ===  ============  ===================================================

Tile timing
~~~~~~~~~~~

* A symbol on ``sym_*`` in cycle ``k`` enters the tile only if ``tile_en``
  was 1 in cycle ``k - 1``. The tile frames blocks from the symbols that
  enter, by the rule of the specification.
* For a whole block whose last symbol is on ``sym_*`` in cycle ``k``,
  ``blk_valid`` is high in cycle ``k + 10`` and ``res_valid`` in cycle
  ``k + 11`` (when the window is full and a lane is enabled). ``blk_metric``,
  ``res_lane`` and ``res_sum`` hold their values until the next pulse.
* The top gives ``hist_load`` for a block between 12 and 60 cycles after the
  last symbol of the previous whole block was on ``sym_*``. The metric loaded
  is the tile's own metric of ``W`` blocks before the block that uses it.
* ``restart`` comes with the rise of ``tile_en``. It may come while the last
  block of an earlier stint still drains. The tile clears its window sums and
  fill count 12 cycles after the pulse, once that block has updated its
  window and reported, and before any later block can update.
* ``lane_en``, ``qam16``, ``level``, ``window``, ``phase_*`` and ``rot_*``
  change only while ``STATUS.busy`` is 0.


Requests that meet on one resource
----------------------------------

=====================================  ==================================================
case                                   outcome
=====================================  ==================================================
APB write to a locked register while   PSLVERR, no effect. The write is accepted once
``busy`` is 1                          ``busy`` is 0 at the moment the core executes it.
``CTRL.run`` cleared mid-block, then   The block in progress is scored whole. ``busy``
locked writes repeated                 stays 1 until its decision is made or the block
                                       ends broken and drains, then the writes succeed.
``CTRL`` written while a block starts  The block uses the value that the core holds in
                                       the cycle its first symbol is in the input
                                       register. Which value that is depends on the
                                       crossing and is free. A write that changes only
                                       ``hold`` reaches the core in the same cycle as
                                       one that changes ``run``.
Block ``n`` ends with ``hold`` at 0,   Each decision follows the ``hold`` of its own
block ``n + 1`` starts with ``hold``   block, whatever the next block start sampled.
at 1 before that decision, or the      Block ``n``'s decision updates the estimate, and
reverse                                in the reverse case leaves it.
A broken block starts between block    Block ``n``'s decision follows the ``hold`` of
``n``'s end and its decision, with     block ``n``. The broken block makes no decision
another ``hold``                       and passes no flag on.
``EST`` written while ``hold`` is 1    The write takes effect: the accumulator, the
and ``busy`` is 0                      derotator's estimate and the tracking centre
                                       (``k = value[9:6]``) take the value, the Jones
                                       pair is unchanged. Later held blocks keep it.
``ROT`` written while ``hold`` is 1    The tiles score later blocks with the new value.
and ``busy`` is 0                      The derotator keeps its Jones pair through held
                                       decisions and loads a pair of the new ``ROT``
                                       with the first decision of a block not held.
``rst_n`` during holdover              ``hold``, the flags of blocks in flight and the
                                       estimate return to 0, so the first whole scored
                                       block after the reset updates the estimate.
History slot written and read in one   The write of block ``n``'s metric comes first, so
round (``W`` = 1)                      block ``n + 1`` subtracts block ``n``'s metric.
Symbol banks                           Each bank is written and read in alternate
                                       cycles, never both in one cycle.
APB access while the core is in reset  PSLVERR at once, no effect.
APB access in the first cycles after   PSLVERR with no effect while the APB side still
``rst_n`` rises                        sees the core in reset (up to 4 ``pclk`` cycles),
                                       then normal. Either outcome is allowed in that
                                       window, and an OKAY write takes effect.
APB access while ``presetn`` is low    Not accepted, ``apb_ready`` stays 0.
APB access held across the end of      Taken once the slave is released, completes
``presetn``                            normally.
Access in flight when ``rst_n`` falls  Completes either normally or with PSLVERR. The
                                       core's registers are reset in either case.
Access in flight when ``presetn``      Abandoned. A write may or may not have taken
falls                                  effect in the core. Nothing is replayed after
                                       the reset.
Access abandoned by the master         The access still runs in the core, so a write
(``apb_sel`` falls before              takes effect unless it fails. ``apb_ready`` then
``apb_ready``)                         rises with the access's response and stays high
                                       until a ``pclk`` edge with ``apb_enable`` high,
                                       with or without ``apb_sel``. No access starts
                                       before that edge, so a transfer begun in that
                                       time ends with the abandoned access's response
                                       and has no effect.
``apb_enable`` high while ``apb_sel``  Ignored, except that it ends the ``apb_ready`` of
is low                                 an abandoned access.
A set and a write of 1 in one cycle    A decision sets ``jump`` in the core cycle of a
                                       write of 1 to ``STATUS[2]``. The set wins, as
                                       for ``broken``, and ``jump`` reads 1 until a
                                       later write of 1 clears it.
Decision of a held block               Sets ``jump`` when its phase error is outside
                                       -128 to +127, taken against the held estimate.
Block with no valid tile result        Raises no decision pulse and leaves ``jump``.
``EST`` written while ``jump`` is set  Neither sets nor clears ``jump``. The next
                                       decision's error is taken against the new
                                       estimate.
Broken block while ``jump`` is set     Makes no decision and leaves ``jump``.
``rst_n`` with ``jump`` set            ``jump`` returns to 0 with the other core
                                       registers.
``presetn`` with ``jump`` set          ``jump`` keeps its value, because the core keeps
                                       its registers through an APB reset.
Symbols during ``rst_n``               Dropped, and so are symbols in the first 2
                                       cycles with ``rst_n`` high. From the third
                                       cycle on, every symbol is accepted.
=====================================  ==================================================
