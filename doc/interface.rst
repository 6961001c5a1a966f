bp_search interface
===================

bp_search searches, for every 8x2 block of a display line pair, the best block-prediction vector of each of its four 2x2 partitions among 128 horizontal positions in the reconstructed block row above, and then decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. This page gives what is seen at the ports and in the registers, fully enough to verify the block from. The cost rules themselves are in the plan (doc/plan.rst, section Function).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.35 GHz (740.7 ps), or 1.45 GHz (689.7 ps) in the faster speed grade. Every port except the AHB port and the scan ports is synchronous to its rising edge.
   * - ``hclk``
     - in
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk_core``. The AHB port is synchronous to its rising edge.
   * - ``rst_core_n``
     - in
     - core reset, active low. Asserted asynchronously, released synchronously to ``clk_core``.
   * - ``hresetn``
     - in
     - fabric reset, active low. Asserted asynchronously, released synchronously to ``hclk``.

``clk_core`` may run at any frequency up to its grade's, 1.35 or 1.45 GHz, in any ratio to ``hclk``, and ``hclk`` at any frequency up to 400 MHz. Every flip-flop is a scan flip-flop without an asynchronous reset, so both resets act synchronously and each clock must run while its reset is low.

Minimum reset lengths:

- ``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and at least 4 ``hclk`` cycles, which is 12 ns at 1.35 GHz and 11 ns at 1.45 GHz with ``hclk`` at 400 MHz. The 16 cycles cover the two-stage reset pipeline and every pipeline and handshake in the core; the 4 ``hclk`` cycles let the fabric side of the configuration crossing see the core in reset.
- ``hresetn`` must stay low for at least 4 ``hclk`` cycles and at least 4 ``clk_core`` cycles, which is 10 ns with ``hclk`` at 400 MHz and ``clk_core`` at 400 MHz or faster. The 4 ``hclk`` cycles flush the two-stage synchronizers that bring the core's acknowledge and ready levels into the fabric side, which have no reset; the 4 ``clk_core`` cycles let the core answer and drop a configuration request that the reset abandons before the fabric side runs again. At power-up, when every flip-flop starts unknown, ``hresetn`` must also stay low for 4 ``hclk`` rising edges at or after the edge on which the core reset acts (the third ``clk_core`` rising edge after ``rst_core_n`` falls), so that those synchronizers hold known values when it ends.

The two resets may be asserted alone or together, in any order.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``pix_valid``
     - in
     - a pixel is offered
   * - ``pix_ready``
     - out
     - the block takes the pixel at this edge if ``pix_valid`` is high
   * - ``pix_data[32:0]``
     - in
     - pixel ``{Y[32:22], Co[21:11], Cg[10:0]}``, each component an unsigned 11-bit code

A transfer happens at a rising edge of ``clk_core`` at which ``pix_valid`` and ``pix_ready`` are both high. ``pix_data`` and ``pix_valid`` must be held until the transfer, except when ENABLE is cleared (below). A block is 16 pixels: line 0 columns 0 to 7, then line 1 columns 0 to 7. Blocks arrive left to right along a block row of LINE_BLOCKS blocks, rows top to bottom, FRAME_ROWS rows a frame, and frames follow each other without a gap while CTRL.ENABLE is set.

``pix_ready`` is low while ``rst_core_n`` is low (combinationally from the pin), while the core holds no configuration or has ENABLE clear, and while the block cannot yet be searched. It falls only at block boundaries apart from those three cases. The block may hold ``pix_ready`` low between blocks for any number of cycles (decision back pressure, a late write-back). With ``dec_ready`` high and the write-back within its deadline, the block accepts one block every ``128 / LANES`` cycles, across row and frame changes, which at LANES = 8 is one pixel every cycle without a break.

The pixel source must be reset with ``rst_core_n`` and, after that reset or after ENABLE is set again, start with the first pixel of a frame. After a write that clears ENABLE, the source may withdraw its pixel, and it offers the first pixel of the new frame only once CFG_BUSY has read 0 behind that write. The port carries no frame or block marker, so a source that continues in mid-frame shifts every later block with no error reported.

Reconstructed write-back
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rec_valid``
     - in
     - a reconstructed pixel is present; there is no ready
   * - ``rec_data[32:0]``
     - in
     - reconstructed pixel, in the same format as ``pix_data``

The write-back carries the reconstructed pixels of every decided block, 16 beats a block in the pixel input's order, blocks in the order of their decisions. Beats may come at any rate up to one a cycle, with any gaps. The block keeps a queue of the positions of the blocks whose decision has left (second beat transferred), and each group of 16 beats takes the head position. The queue holds the positions of 256 blocks. While 256 blocks are between their search start and the end of their write-back, no new search starts, so a neighbour that stops writing back stalls the pixel input after 256 blocks at the latest, and in a frame of more than one row at the last block of its first row.

A beat is dropped, and STATUS.WB_DROP set if the core holds ENABLE set, when it arrives while the position queue is empty: after a core reset, or before the decision of its block has left. A first beat in the same cycle as the transfer of its block's second decision beat is dropped too; one in the next cycle is taken. Beats are also dropped while ``rst_core_n`` is low. The reconstruction neighbour must be reset with ``rst_core_n``, since a partly sent block before a core reset is otherwise taken as the first beats of the next one.

Deadline. Full throughput and the latency bound hold when the last beat of each block's write-back arrives within ``16 * LINE_BLOCKS - 170`` cycles of that block's second decision beat (86 cycles at 16 blocks a row), counted from the edge that transfers the second decision beat to the edge that takes the block's last write-back beat. A later write-back is never lost: the search waits at a block boundary until the pixels it needs are written, and every decision stays exact.

Decision output
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dec_valid``
     - out
     - a decision beat is offered; low while ``rst_core_n`` is low (combinationally from the pin)
   * - ``dec_ready``
     - in
     - the receiver takes the beat at this edge if ``dec_valid`` is high
   * - ``dec_data[63:0]``
     - out
     - decision beat

``dec_data`` and ``dec_valid`` are held until the transfer. Each block gives two beats, pair 0 (partitions 0 and 1) first, then pair 1 (partitions 2 and 3). Decisions leave in block order.

.. list-table:: Decision beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``cost``
     - cost of the chosen option, including lambda for the merge flag bit
   * - 20:16
     - ``bits``
     - bit estimate of the chosen option, including the merge flag bit (2 to 31)
   * - 27:21
     - ``vec_right``
     - vector index of the right partition (2k+1), or the shared vector
   * - 34:28
     - ``vec_left``
     - vector index of the left partition (2k), or the shared vector
   * - 35
     - ``shared``
     - 1 when one shared vector is chosen
   * - 36
     - ``pair``
     - pair index k (0 or 1)
   * - 37
     - ``parity_err``
     - a parity error was found in a window read that loaded this block (section Line buffer parity)
   * - 41:38
     - ``qp``
     - QP with which the block was searched
   * - 49:42
     - ``col``
     - block column, 0 to LINE_BLOCKS - 1
   * - 60:50
     - ``row``
     - block row, 0 to FRAME_ROWS - 1
   * - 61
     - ``frame_odd``
     - frame count modulo 2, counting from 0 at the first frame after ENABLE is set or after a core reset
   * - 62
     - ``row_end``
     - the block is the last of its row
   * - 63
     - ``frame_end``
     - the block is the last of its frame

Latency. With ``dec_ready`` high, the second beat of a block is offered at most ``128 / LANES + 16`` cycles after the block's last pixel is accepted (32 at LANES = 8), provided that the write-back meets its deadline.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type; ``htrans[1]`` set is a transfer (NONSEQ or SEQ)
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size: 3'b000 byte, 3'b001 halfword, 3'b010 word
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1 for ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge of ``hclk``. The slave treats IDLE and BUSY alike, and NONSEQ and SEQ alike, so ``ahb_htrans[0]`` is not used. A byte, halfword or word transfer to a mapped address, aligned to its size, ends with OKAY and no wait state. Every other transfer ends with a two-cycle ERROR response: ``ahb_hresp`` high with ``ahb_hreadyout`` low for one cycle, then both high. Such a transfer changes nothing. Read data is zero outside a read data phase and after an ERROR.

A write takes effect at the end of its data phase, so a read in the next transfer returns the new value. Every write completes into the register file at once and never waits for ``clk_core``; the configuration reaches the core later (section Configuration crossing). While ``hresetn`` is low the slave takes no transfer and ``ahb_hreadyout`` is high.

Transfer sizes and byte lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte lanes are little-endian: the byte at ``haddr[1:0]`` = n travels on bits [8n+7:8n] of ``ahb_hwdata`` and ``ahb_hrdata``. The outcome of a taken transfer depends on its size and on ``haddr[1:0]`` as follows; "mapped" means ``haddr[11:6]`` zero and ``haddr[5:2]`` one of the registers below, and a write to STATUS, BLOCKS or ID is an ERROR whatever its size.

.. list-table::
   :header-rows: 1

   * - ``hsize``
     - ``haddr[1:0]``
     - lanes written
     - outcome at a mapped address
   * - 3'b000 (byte)
     - 0, 1, 2, 3
     - lane ``haddr[1:0]`` alone
     - OKAY
   * - 3'b001 (halfword)
     - 0
     - lanes 0 and 1
     - OKAY
   * - 3'b001 (halfword)
     - 2
     - lanes 2 and 3
     - OKAY
   * - 3'b001 (halfword)
     - 1, 3
     - none
     - ERROR (misaligned)
   * - 3'b010 (word)
     - 0
     - lanes 0 to 3
     - OKAY
   * - 3'b010 (word)
     - 1, 2, 3
     - none
     - ERROR (misaligned)
   * - 3'b011 to 3'b111
     - any
     - none
     - ERROR (larger than the bus)

- A write changes only those bits of a read-write register that lie in the lanes it writes; every other bit keeps its value. A byte write to lane 1 of FRAME changes LINE_BLOCKS[8] alone, a byte write to lane 2 of FRAME changes FRAME_ROWS[7:0] alone, a halfword write to lanes 2 and 3 of FRAME changes FRAME_ROWS alone, and a byte write to lane n of LAMBDAk changes table entry 4k+n alone. Unlisted bits still read 0 and ignore writes, so a write that lies only in lanes without a listed bit (lanes 1 to 3 of CTRL or QP, say) changes no value.
- A read of any size returns the whole word on all four lanes, and the master takes its lanes. BLOCKS must be read in one halfword or word transfer, because the count can move between two byte reads.
- A write of any size that ends with OKAY counts as a write: CFG_BUSY rises at the end of its data phase, and the configuration crossing sends the newest image (section Configuration crossing), even when the write changed no value.
- A write clears ENABLE only if it writes lane 0 of CTRL with bit 0 low, and only such a write starts the hold of ENABLE at 0 described in section Configuration crossing. A write that leaves lane 0 of CTRL out never clears or sets ENABLE.
- LINE_BLOCKS and FRAME_ROWS each span two lanes. Two byte writes to one field may reach the core as two transfers, and a frame that starts between them runs with the half-written value, limited as the field description says. Change these fields with one halfword or word write, or while ENABLE is clear.
- An unmapped address, a write to STATUS, BLOCKS or ID, a misaligned halfword or word, and a size above word end with ERROR and change nothing, whatever the lanes. The address phase of the next transfer may come in the second cycle of the ERROR response, as AHB-Lite allows; it is taken and answered as any other.

Release 1.0 took only word transfers at ``haddr[1:0]`` = 0 and answered every byte and halfword transfer with ERROR. Release 1.1 is the same block with the byte and halfword transfers above added; nothing else at the ports changed. Release 1.6 adds the read-only ID register at 0x028, which earlier releases answer with ERROR like any unmapped address.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, [1] PAR_INJECT
     - 0
   * - 0x004
     - FRAME
     - RW
     - [8:0] LINE_BLOCKS, [26:16] FRAME_ROWS
     - LINE_BLOCKS 16, FRAME_ROWS 1
   * - 0x008
     - QP
     - RW
     - [3:0] QP
     - 0
   * - 0x010 to 0x01C
     - LAMBDA0 to LAMBDA3
     - RW
     - LAMBDAn holds table entries 4n to 4n+3, entry 4n+i in bits [8i+7:8i]
     - 0
   * - 0x020
     - STATUS
     - RO
     - [0] CFG_BUSY, [1] CORE_READY, [2] WB_DROP, [3] PARITY_ERR
     - see below
   * - 0x024
     - BLOCKS
     - RO
     - [15:0] decided blocks, modulo 65536
     - 0
   * - 0x028
     - ID
     - RO
     - [7:0] METAL_REVISION, [15:8] BASE_RELEASE, [31:16] BLOCK_CODE
     - 0x4250_1700 (release 1.7), 0x4250_1800 (compact derivative), constant

Unlisted bits read as zero and ignore writes. Register fields:

- ENABLE: while set, the core runs frames back to back. Setting it (a 0 to 1 change seen by the core) starts a frame at row 0, column 0. Clearing it abandons the frame: the core stops taking pixels at once and discards a partly received block, while every block whose 16th pixel was accepted is still searched and decided.
- PAR_INJECT: while set in the core, write-back beats are stored with inverted parity (section Line buffer parity).
- LINE_BLOCKS: blocks a row, 16 to 256. A value below 16 is taken as 16 and one above 256 as 256.
- FRAME_ROWS: block rows a frame, 1 to 2047. Zero is taken as 1. FRAME reads back the values as written, before these limits.
- LINE_BLOCKS and FRAME_ROWS take effect at the next frame start in the core, which is the search start of the frame's first block, once its 16 pixels have been accepted. A value that reaches the core after ENABLE was seen but before that search start still applies to the frame. QP and the lambda table are read when a block's search starts, and that block keeps them to its decision.
- QP: index into the lambda table. The block's lambda is LAMBDA[QP].
- CFG_BUSY: a written value has not yet reached the core. It rises at the end of the write's data phase, and falls once the core holds the newest configuration. A core reset alone does not raise CFG_BUSY; CORE_READY shows when the core holds the image again.
- CORE_READY: the core is out of reset and holds a configuration, seen through a synchronizer. It has no reset value: a fabric reset alone leaves it showing the core, and after power-up it reads 0 until the core holds a configuration.
- WB_DROP: a write-back beat was dropped while the core held ENABLE set, since the core last saw ENABLE clear or was reset. It is 0 while the core is in reset or holds ENABLE clear.
- PARITY_ERR: a window read found a parity error while the core held ENABLE set, since the core last saw ENABLE clear or was reset. It is 0 while the core is in reset or holds ENABLE clear.
- BLOCKS: blocks whose second decision beat has left since the last core reset. While the core is in reset or not yet configured, the register holds its last value, and after a fabric reset it reads 0 until CORE_READY is seen again. It counts in ``clk_core`` and crosses in Gray code.
- Delay of STATUS and BLOCKS: a read shows the count, WB_DROP, PARITY_ERR and CORE_READY as they stood in the core at most 3 ``clk_core`` cycles plus 5 ``hclk`` cycles before the end of its data phase.
- ID: reads 0x4250_1700 in release 1.7, 0x4250_1800 in release 1.8's compact derivative (0x4250_1501 in release 1.6). BLOCK_CODE is 0x4250 in every release. BASE_RELEASE is the release of the layout whose base layers the silicon carries, as two BCD digits (0x15 for release 1.5). METAL_REVISION counts the metal-only revisions of that base, from 0x01 for the first. A later metal revision of release 1.5's base raises METAL_REVISION alone. A release that remakes every layer sets BASE_RELEASE to its own number and METAL_REVISION to 0x00.

Release identification
----------------------

A driver tells releases apart with one word read of 0x028. Releases 1.0 to 1.5 answer it with ERROR, as for any unmapped address, and release 1.6 and later return ID. A write to ID ends with ERROR and changes nothing, so CFG_BUSY stays as it was.

.. list-table::
   :header-rows: 1

   * - release
     - read of 0x028
   * - 1.0 to 1.5
     - ERROR
   * - 1.6 (first metal revision of release 1.5)
     - 0x4250_1501
   * - a second metal revision of release 1.5
     - 0x4250_1502
   * - 1.7
     - 0x4250_1700
   * - a metal revision of release 1.7
     - 0x4250_17NN
   * - 1.8, compact derivative
     - 0x4250_1800
   * - a metal revision of the compact derivative
     - 0x4250_18NN

Configuration crossing
----------------------

The register file sends its whole configuration image (CTRL, FRAME, QP, LAMBDA) to the core by a four-phase request and acknowledge handshake. The image register on the fabric side is loaded one ``hclk`` cycle before the request rises and is held until the acknowledge has been seen low again; it has no reset. The core takes the image when it sees the request high and its own acknowledge low, including a request that is already high when its reset ends. The fabric side starts a transfer whenever the register file has changed since the last one, and also whenever it sees the core not ready, so a core reset alone is followed by the newest image without any register write. A fabric reset alone clears the register file and the handshake control only: the core keeps running on its last configuration until the next register write sends the new image. A transfer under way when ``hresetn`` falls may or may not reach the core.

Writes that come faster than the crossing merge, and the core receives only the newest image, with one exception: once a write has cleared ENABLE, the outgoing image keeps ENABLE at 0 until one transfer has carried it to the core, and a later 1 goes in the next transfer. So a clear and a set of ENABLE in quick succession always restart the frame.

Line buffer parity
------------------

Each write-back beat is stored with even parity over its 33 bits. While PAR_INJECT is set in the core, the parity of every stored beat is inverted; the value that counts is the one the core holds when the first beat of a 16-beat write-back block is accepted, and it applies to all 16 beats of that block. Parity is checked on the window reads of valid groups in rows 1 and later (never-written words at row 0 and past the line end are not checked). A mismatch in any of the 16 words of a group sets STATUS.PARITY_ERR (if the core holds ENABLE set) and the ``parity_err`` bit of both beats of the block that the read loaded: the first block of a row for groups 0 to 8 of the row above, and block g - 8 for group g.

Where requests meet
-------------------

- Configuration write against a frame start: the core takes LINE_BLOCKS and FRAME_ROWS from the image that it holds at the search start of the frame's first block, so a field that two byte writes change may start a frame half-written (section Transfer sizes and byte lanes).
- Configuration write against a block start: a block searched after CFG_BUSY has fallen uses the new QP and lambda. A block whose search starts while CFG_BUSY is high may use either; the two beats of one block always use the same values.
- Write-back against a window read of the same SRAM: a window read takes all 16 SRAMs in one cycle, and a beat that wants the same SRAM waits in that SRAM's pending-write register. The window always reads the row above, because a word is read for the next row before that row's write-back reaches it.
- Early write-back: dropped, and flagged if the core holds ENABLE set (above). Late write-back: the search waits at a block boundary and stays exact.
- Parity error: flagged in the decision, and in STATUS if the core holds ENABLE set; the decision's cost uses the stored pixel as read.
- AHB access that is unmapped, misaligned for its size, larger than a word, or writes a read-only register: ERROR, no effect. A byte or halfword write in the data phase of which a configuration transfer is under way changes only its lanes and leaves CFG_BUSY high until a later transfer has carried it.
- Decision back pressure: the block stops taking pixels at a block boundary once the decision buffer has no room for another block's two beats.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable; also opens every clock gate
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

In shift mode both clocks are driven from the tester at 10 ns. Each of the 16 chains holds flip-flops of one clock only. ``scan_en`` is held low in functional mode.
