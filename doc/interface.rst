Interface
=========

This page gives what is seen at the ports and registers of ``cws_top`` and of
the hardened partition ``cws_partition``. The arithmetic behind each result and
the batch rules are in the specification; they are referred to here by name
only.

Top-level ports
---------------

Every port is synchronous to the clock named in the table. The reset ports are
asynchronous inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 0.892 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tdata[255:0]``
     - in
     - ``clk``
     - one 4x4 tile of one plane, 16 pixels of 16 bits
   * - ``s_axis_tuser[7:0]``
     - in
     - ``clk``
     - block header, read on the first beat of a block only
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - last beat of a block
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - beat accepted at a rising edge where both are high
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - result beat, one per block
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - result valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - result taken at a rising edge where both are high
   * - ``apb_psel``
     - in
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - ``pclk``
     - write when high
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - access refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - test
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - test
     - test mode: the reset synchronisers are bypassed
   * - ``scan_in[39:0]``
     - in
     - test
     - chain inputs
   * - ``scan_out[39:0]``
     - out
     - test
     - chain outputs

Scan chains are numbered as follows. Chains 8k to 8k+7 run through
``u_partitionk`` (k = 0 to 3), chains 32 to 37 through the top's ``clk``
registers, and chains 38 and 39 through its ``pclk`` registers. In functional
mode ``scan_en`` and ``scan_mode`` are held low.

Prediction stream
-----------------

A block is sent as whole 4x4 tiles. One beat carries one tile of one plane:
pixel ``i`` of the tile (row ``i / 4``, column ``i % 4``) sits in
``s_axis_tdata[16*i+15:16*i]``. The beats of a block follow in this order:
every tile of prediction 0 in raster order of tiles, then every tile of
prediction 1, then every tile of the source. Source pixels are 10-bit values,
zero-extended to 16 bits; bits 15:10 of a source pixel are ignored.

.. list-table:: Block sizes
   :header-rows: 1

   * - size code
     - block (width x height)
     - tiles (across x down)
     - beats
   * - 0
     - 8x8
     - 2 x 2
     - 12
   * - 1
     - 8x16
     - 2 x 4
     - 24
   * - 2
     - 16x8
     - 4 x 2
     - 24
   * - 3
     - 16x16
     - 4 x 4
     - 48

.. list-table:: ``s_axis_tuser`` on the first beat of a block
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - size
     - size code from the table above
   * - 6:2
     - fwd_weight
     - forward distance weight, 0 to 16; values above 16 are taken as 16
   * - 7
     - end_of_batch
     - close the batch after this block

``s_axis_tuser`` is ignored on every other beat. A block ends at the beat
that carries ``s_axis_tlast`` or at its size's beat count, whichever comes
first. If the two disagree, the sticky ``SIZE_ERROR`` status bit is set and the
block's result beat carries the ``malformed`` flag. A block cut short by an early
``s_axis_tlast`` is still searched; a block whose count ends without
``s_axis_tlast`` drops the beats that follow up to and including the next
``s_axis_tlast``; dropped beats form no block. A malformed block takes a
sequence number like any other. Bits 55:18 of its result beat (type, wedge,
candidate and cost) are not defined.

Each accepted beat is held in an input register until the distributor takes
it. ``s_axis_tready`` is high exactly when that register is empty or its beat
is taken in the same cycle, and low while ``rst_n`` is low (it falls with ``rst_n``, with
no clock edge needed). The distributor does not take a beat while the load
banks hold a closed batch that waits for the search, or between blocks while
``ENABLE`` is low, so in those cycles the port accepts one more beat and then
holds ``s_axis_tready`` low. It does not depend on ``s_axis_tvalid`` in the
same cycle. Once ``rst_n`` is released in functional mode,
``s_axis_tready`` stays low for at least two cycles; the first beat accepted
after that starts a new block.

``rst_n`` drops every beat the core holds, the one in the input register
included, also when the core is stopped. The stream master is therefore
expected to be reset with ``rst_n`` and to start again with the first beat of
a block. For example, once the core has stopped, the first beat of the next
block can be waiting in the input register, and a master that is not reset
would go on with that block's second beat, which the core then takes as a
first beat.

Result stream
-------------

One beat is sent for each block, in input order. ``m_axis_tvalid`` stays high
with stable data until the beat is taken.

.. list-table:: ``m_axis_tdata``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - seq
     - block sequence number: 0 for the first block accepted after ``rst_n``, counting up and wrapping at 65535
   * - 17:16
     - size
     - size code of the block
   * - 20:18
     - type
     - 0 average, 1 distance-weighted, 2 DIFFWTD_38, 3 DIFFWTD_38 inverse, 4 wedge
   * - 24:21
     - wedge_index
     - wedge 0 to 15 for type 4, else 0
   * - 25
     - wedge_sign
     - wedge sign for type 4, else 0
   * - 31:26
     - candidate
     - winning candidate index, 0 to 35
   * - 55:32
     - cost
     - SATD of the winner plus its rate cost
   * - 56
     - malformed
     - the size code and ``s_axis_tlast`` disagreed for this block
   * - 63:57
     - reserved
     - 0

``m_axis_tvalid`` is low while ``rst_n`` is low (it falls with ``rst_n``, with
no clock edge needed). A result that was waiting when ``rst_n`` fell is lost.

APB registers
-------------

The APB slave follows the AMBA APB protocol (APB3 signals: no ``pprot`` or
``pstrb``). Register reads and writes complete in the first access cycle. A
``CB_WRITE`` completes once the core has written the row, which takes a few
``pclk`` cycles. While ``presetn`` is low ``apb_pready`` is low, so no access
completes, and an access under way when ``presetn`` falls never completes: the
master is expected to be reset with the slave and to start afresh.

The APB reset synchroniser holds the slave for two ``pclk`` edges after
``presetn`` rises. A transfer whose setup phase falls in that time is decoded
in its access phase once the slave is released, and completes with up to two
wait states. A transfer set up in the cycle in which ``presetn`` rises has
``apb_pready`` high in the cycle after the third ``pclk`` edge from the rise,
so it completes at the fourth edge.

Address bits 1:0 are ignored, so each register answers at all four byte
addresses of its word. An access to a word that the map does not list
(0x00C, 0x028 to 0x0FC, and 0x190 to 0xFFC) is refused: it completes with
``apb_pslverr`` high, reads 0 and changes nothing. ``COMMIT`` and
``CB_WRITE`` are listed, so a read of either returns 0 without an error.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 10 66

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``: take and search blocks
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - bit 0 ``STOPPED`` (RO), bit 1 ``COMMIT_PENDING`` (RO), bit 2 ``CORE_RESET`` (RO), bit 3 ``SIZE_ERROR`` (W1C), bit 4 ``COMMIT_DROPPED`` (W1C)
   * - 0x008
     - ``COMMIT``
     - WO
     - writing 1 to bit 0 requests a rate-cost commit; reads 0
   * - 0x010
     - ``CB_ADDR``
     - RW
     - bits 9:0: codebook row for the next ``CB_WRITE``, 0 to 575
   * - 0x014 to 0x020
     - ``CB_DATA0`` to ``CB_DATA3``
     - RW
     - weights of the row: ``CB_DATAk`` bits ``8*j+6:8*j`` hold the weight of pixel ``4*k+j``
   * - 0x024
     - ``CB_WRITE``
     - WO
     - any write stores ``CB_DATA0`` to ``CB_DATA3`` at row ``CB_ADDR`` and then adds 1 to ``CB_ADDR``; reads 0
   * - 0x100 + 4i
     - ``RATE[i]``
     - RW
     - bits 15:0: staged rate cost of candidate ``i``, i = 0 to 35

Bits that the map does not name read 0 and ignore writes. A write of 0 to
``COMMIT`` bit 0 does nothing.

Every register resets to 0 on ``presetn``. ``SIZE_ERROR`` is kept.

``STOPPED`` is the core's stopped flag seen through a synchroniser. It is high
once the core has seen ``ENABLE`` low, has finished every block it took and
has delivered their results; it falls once the core sees ``ENABLE`` high. The
first beat of the next block may wait in the input register while
``STOPPED`` is high.

``CORE_RESET`` is high while ``rst_n`` is low and for a few ``pclk`` cycles
after it is released. It rises with ``rst_n`` falling, with no clock edge needed.

The core's registers reset at ``clk`` edges, so ``STOPPED``, ``SIZE_ERROR``
and ``COMMIT_PENDING`` can read any value from power-up until ``clk`` has run
five edges after ``rst_n`` is released.

``COMMIT_PENDING`` is high from an accepted ``COMMIT`` until the core has taken
the staged set, and while the core's acknowledge of an earlier commit has not
yet been withdrawn.

``SIZE_ERROR`` is set by the core when a block is malformed. It lives in the
core, so ``rst_n`` clears it. A write of 1 clears it, and the status read
shows the clear a few cycles later. A write of 1 while ``CORE_RESET`` reads 1
completes but clears nothing. The core can already take blocks in those last
``pclk`` cycles of ``CORE_RESET``, so a malformed block taken then stays in
``SIZE_ERROR`` until a later write of 1.

``COMMIT_DROPPED`` is set when a pending commit is dropped because ``rst_n``
was asserted.

A weight written above 64 is stored as 64 in ``CB_DATA0`` to ``CB_DATA3``, which read back the stored value.

Refused accesses
~~~~~~~~~~~~~~~~

An access completes with ``apb_pslverr`` high and changes nothing in the
following cases.

.. list-table::
   :header-rows: 1

   * - access
     - refused when
   * - read or write of a word that the map does not list
     - always
   * - write ``RATE[i]``
     - ``COMMIT_PENDING`` is high
   * - write 1 to ``COMMIT`` bit 0
     - ``COMMIT_PENDING`` or ``CORE_RESET`` is high
   * - write ``CB_WRITE``
     - ``ENABLE`` is high, ``STOPPED`` is low, ``CORE_RESET`` is high, or ``CB_ADDR`` is above 575
   * - write ``CB_WRITE`` already under way
     - ``rst_n`` falls before the core has written the row (the row may or may not have been written)

A ``CB_WRITE`` that is refused leaves ``CB_ADDR`` unchanged. Apart from a
``CB_WRITE`` already under way, a refused access completes like a plain
register access, a refused ``CB_WRITE`` included.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ``CB_WRITE`` against a running search
     - cannot meet: a window write needs ``ENABLE`` low and ``STOPPED`` high, and the core searches nothing while it is stopped
   * - ``ENABLE`` falling against a batch about to start
     - the batch is searched; ``STOPPED`` rises only after its results are out, so a ``CB_WRITE`` before then is refused and the batch sees the old rows
   * - ``COMMIT`` against a batch start
     - the core takes the staged set at the first batch start after it sees the request, or at once when no batch is being searched; every candidate of a batch uses one set, the one active when the batch started
   * - ``RATE[i]`` write against a pending commit
     - refused, so the set that the core takes is the one staged when ``COMMIT`` was accepted
   * - ``presetn`` against a pending commit
     - the request is withdrawn at the first ``pclk`` edge of the reset and the staged set is cleared one ``pclk`` cycle later, so the core either takes the whole committed set or keeps its old one. This holds while ``clk`` runs at least three times as fast as ``pclk``, from the fall of ``presetn`` until two ``pclk`` edges after its rise. With a slower or stopped ``clk``, the core can take a cleared or mixed set or row, or keep a withdrawn commit and take it in place of the next one.
   * - ``presetn`` against a ``CB_WRITE`` under way
     - the access ends without completing; the row data are held one ``pclk`` cycle after the request is withdrawn, so the row is either written whole or not at all. This holds while ``clk`` runs at least three times as fast as ``pclk``, from the fall of ``presetn`` until two ``pclk`` edges after its rise. With a slower or stopped ``clk``, the core can take a cleared or mixed set or row, or keep a withdrawn commit and take it in place of the next one.
   * - ``rst_n`` against a pending commit
     - the request is dropped and ``COMMIT_DROPPED`` is set; the core's sets are cleared to 0
   * - malformed block against a ``SIZE_ERROR`` clear
     - either order; every later read agrees
   * - ``rst_n`` against a ``SIZE_ERROR`` clear
     - ``SIZE_ERROR`` reads 0 after the reset, and a clear written before ``rst_n`` never acts after it, so a malformed block taken after the release leaves ``SIZE_ERROR`` set
   * - ``s_axis`` beat in the cycle ``rst_n`` falls
     - not accepted (``s_axis_tready`` is already low)
   * - ``rst_n`` against a beat waiting in the input register
     - the beat is dropped, also when the core is stopped; the stream master restarts with the first beat of a block
   * - ``m_axis`` beat in the cycle ``rst_n`` falls
     - not sent (``m_axis_tvalid`` is already low); the result is lost
   * - end-of-batch flag against a full batch
     - both close the same batch
   * - a block of another size against an open batch
     - the open batch closes and the new block starts the next batch
   * - ``s_axis_tlast`` against the size's beat count
     - the earlier one ends the block, as above

Partition ports
---------------

``cws_partition`` has no reset synchroniser of its own. Every functional input
is registered at its pin and every functional output comes from a register.
``LANES`` is the package's lane count; ``PAIR`` is 2 when ``LANES`` is 32 and 1
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - use
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register in the top
   * - ``load_valid``
     - in
     - write one word
   * - ``load_bank``
     - in
     - bank written
   * - ``load_plane[1:0]``
     - in
     - 0 prediction 0, 1 prediction 1, 2 source
   * - ``load_addr[5:0]``
     - in
     - slot (bits 5:4) and tile (bits 3:0)
   * - ``load_weight[4:0]``
     - in
     - forward weight of the block, stored with the word at plane 0, tile 0
   * - ``load_data[255:0]``
     - in
     - the word
   * - ``search_valid``
     - in
     - one search command
   * - ``search_bank``
     - in
     - bank read
   * - ``search_addr[5:0]``
     - in
     - slot (bits 5:4) and tile (bits 3:0)
   * - ``search_cand[5:0]``
     - in
     - candidate, or the first candidate of a pair
   * - ``search_first``
     - in
     - first tile of the candidate
   * - ``search_last``
     - in
     - last tile of the candidate
   * - ``search_rate[16*PAIR-1:0]``
     - in
     - rate cost of the candidate (and of its pair partner in the upper half)
   * - ``wedge_mask[111:0]``
     - in
     - codebook row for the tile, weight of pixel ``i`` in bits ``7*i+6:7*i``, two cycles behind its search command
   * - ``result_valid``
     - out
     - one slot's result
   * - ``result_slot[1:0]``
     - out
     - slot searched
   * - ``result_cand[5:0]``
     - out
     - winning candidate
   * - ``result_cost[23:0]``
     - out
     - its cost
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs

Load and search commands never address the same bank in the same cycle. The
partition's timing contract is given in the specification under the pipeline.
