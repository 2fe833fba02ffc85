Mitosis-EVP interface
=====================

This is what is seen at the ports and registers of ``mitosis_evp``. The
arithmetic, the record format and the reset rules are in the specification
(Mitosis-EVP specification).

Ports
-----

=================== ===== ======= ========== ================================================
port                dir   width   clock      function
=================== ===== ======= ========== ================================================
core_clk            in    1                  136 MHz core clock
ctl_clk_en          in    1       core_clk   high in the core cycle before each ctl_clk edge
core_rst_n          in    1       async      core reset, active low
ctl_rst_n           in    1       async      control reset, active low
pix_tvalid          in    1       core_clk   pixel beat valid
pix_tready          out   1       core_clk   pixel beat accepted
pix_tdata           in    64      core_clk   channel k in [12k+11:12k], [63:48] zero
pix_tlast           in    1       core_clk   column 255
rec_tvalid          out   1       core_clk   record beat valid
rec_tready          in    1       core_clk   record beat accepted
rec_tdata           out   64      core_clk   record beat
rec_tlast           out   1       core_clk   beat 7
axil_awvalid        in    1       ctl_clk    AXI4-Lite write address
axil_awready        out   1       ctl_clk
axil_awaddr         in    16      ctl_clk
axil_wvalid         in    1       ctl_clk    AXI4-Lite write data
axil_wready         out   1       ctl_clk
axil_wdata          in    32      ctl_clk
axil_wstrb          in    4       ctl_clk
axil_bvalid         out   1       ctl_clk    AXI4-Lite write response
axil_bready         in    1       ctl_clk
axil_bresp          out   2       ctl_clk    OKAY (0) or SLVERR (2)
axil_arvalid        in    1       ctl_clk    AXI4-Lite read address
axil_arready        out   1       ctl_clk
axil_araddr         in    16      ctl_clk
axil_rvalid         out   1       ctl_clk    AXI4-Lite read data
axil_rready         in    1       ctl_clk
axil_rdata          out   32      ctl_clk
axil_rresp          out   2       ctl_clk    OKAY (0) or SLVERR (2)
scan_clk            in    1                  25 MHz shift clock
test_mode           in    1       static     selects scan_clk, bypasses reset synchronizers
scan_en             in    1       scan_clk   shift enable
scan_in             in    8       scan_clk   chain inputs
scan_out            out   8       scan_clk   chain outputs (0 until the chains are stitched)
=================== ===== ======= ========== ================================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

Pixel stream
------------

The deserializer sends the 256 beats of a line in consecutive cycles:
``pix_tvalid`` does not fall inside a line. A gap inside a line is outside the
protocol. It splits the runs of the segmented line that leaves the smoothing
during that input line, so the records of the objects in that segmented line
and the next are undefined, and a simulation of the RTL reports the labeler's
merge-spacing assertion. The block recovers for objects that start after them.
From release 1.2 on, ``ERR_GAP`` counts the input lines that held a gap, so that
software can set aside the records of that interval.

``pix_tready`` is high when the core is out of reset, initialization has ended,
``CTRL.STREAM_EN`` is 1 and no BIST runs, except in the 16 cycles after the
last beat of each line and in the cases below. A beat is taken when
``pix_tvalid`` and ``pix_tready`` are both high.

====================================== =============================================================
case                                   outcome
====================================== =============================================================
legal line                             256 beats, ``pix_tlast`` on the 256th; never stalled
``pix_tlast`` before column 255        the rest of the line is filled with zero pixels while
                                       ``pix_tready`` is low; ``ERR_SHORT`` counts the line
no ``pix_tlast`` on column 255         beats after column 255 are taken and discarded up to and
                                       including the next ``pix_tlast``; ``ERR_LONG`` counts the line
fewer than 16 idle cycles after a line ``pix_tready`` is low until 16 cycles have passed since the
                                       line's last beat; ``ERR_BLANK`` counts the event
``STREAM_EN`` cleared mid-line          the line is taken to its end, then ``pix_tready`` falls
====================================== =============================================================

Record stream
-------------

Records follow AXI4-Stream rules: ``rec_tdata`` and ``rec_tlast`` hold while
``rec_tvalid`` is high and ``rec_tready`` low, and ``rec_tvalid`` does not
fall before the beat is taken, also across a core reset (the record is then
completed with filler beats). With ``rec_tready`` high, a record's beats are
consecutive and a new record starts at most every 8 cycles.

Registers
---------

Byte addresses on 16 bits, 32-bit registers. An access to an address that is
not word-aligned, or that names no register, ends with SLVERR. ``axil_wstrb`` is
honoured in the coefficient window and ignored (all bytes written) elsewhere.

======== ============= ====== ===============================================================
address  name          access fields
======== ============= ====== ===============================================================
0x0000   ID            RO     0x4556_5031
0x0004   CTRL          RW     [0] STREAM_EN, [2:1] SEG_CHANNEL
0x0008   STATUS        RO     [0] INIT_DONE, [1] IDLE (no line in the pipeline, queues and
                              pending closings empty, no record open, no table
                              initialization running), [2] BIST_BUSY, [3] CORE_RESET
                              (core in reset)
0x000C   THRESHOLD     RW     [15:0] threshold of the 3x3 sum
0x0010   LINE_COUNT    RW     [29:0] the core's line counter, cleared by a core reset and
                              kept by a control reset. It counts up after column 255, so
                              during line n it reads n
0x0014   ERR_SHORT     RC     [15:0] short lines
0x0018   ERR_LONG      RC     [15:0] long lines
0x001C   ERR_BLANK     RC     [15:0] short blanking events
0x0020   ERR_LOST      RC     [15:0] lost runs
0x0024   ERR_DROP      RC     [15:0] dropped feature operations
0x0028   REC_COUNT     RC     [15:0] records sent without a filler beat
0x002C   ERR_GAP       RC     [15:0] input lines with a gap (release 1.2 on)
0x0030   BIST_CTRL     RW     [0] START (write 1), [1] INJECT, [7:4] INJECT_SEL (0 to 12)
0x0034   BIST_STATUS   RO     [0] DONE, [1] BUSY, [28:16] FAIL (bit per macro, index below)
0x1000   COEF          RW     4096 bytes: word at 0x1000 + 16 x column + 4 x channel,
                              [11:0] offset, [27:12] gain
======== ============= ====== ===============================================================

RC: read as the count, cleared by a write of any value. Counters saturate at
0xFFFF. A control reset returns every register to 0 apart from ID, LINE_COUNT
and the status registers. The counters belong to the control reset, so a core
reset alone keeps them. In release 1.1, 0x002C names no register and answers
SLVERR. Bits that name no field read 0 and ignore writes, START reads 0, and
bits 31:28 of a coefficient word are not stored.

``ERR_GAP`` counts a line once if ``pix_tvalid`` is low in any cycle while the
line is being taken: from its first accepted beat until column 255 is taken or
``pix_tlast`` ends it early. However many gaps the line holds, it counts once.
The discard after a long line, the zero fill of a short line and the idle
cycles between lines are outside that interval and never count.

Macro index for BIST: 0 ``u_ff_coef0``, 1 ``u_ff_coef1``, 2 ``u_line_buf``,
3 ``u_pix_delay``, 4 ``u_label_mem``, 5 ``u_equiv_mem``, 6 to 12 ``u_feat0`` to
``u_feat6``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - AXI4-Lite read and write pending in the same cycle
     - The write is done first, and the read returns the new value.
   * - Coefficient write while the stream reads the macro
     - The write waits for a cycle without a column read (line blanking) and
       is then done, and ``axil_bvalid`` follows it. A read of the window
       waits likewise.
   * - Coefficient access that starts during a core reset
     - SLVERR, nothing written.
   * - Core reset during a coefficient read
     - SLVERR when the reset comes before the core has acknowledged the read,
       OKAY with the right word when the acknowledge came first. This holds
       while ``ctl_clk_en`` keeps pulsing, which it must while either reset is
       held (specification, Resets).
   * - Control reset during a coefficient access
     - The access is abandoned: nothing is written and no response is given.
   * - Core reset during a coefficient write
     - The write is done and answered OKAY, because the coefficient handshake
       runs on the control reset.
   * - ``LINE_COUNT`` write while ``STATUS.IDLE`` is 0, ``STREAM_EN`` is 1 or
       the core is in reset
     - SLVERR, nothing written.
   * - ``THRESHOLD`` or ``SEG_CHANNEL`` write mid-line
     - Taken by the core at the next line start. A value taken at the start of
       input line y sets the compare of segmented line y-1 and the channel of
       line y's pixels. A write whose address and data are taken up to 2
       core_clk cycles after the first beat of line y still applies to line y,
       and one taken 4 or more cycles after it applies from line y+1. Between
       the two it can apply to either line, so software that needs a known line
       writes between lines.
   * - BIST start while ``STREAM_EN`` is 1, ``STATUS.IDLE`` is 0 or the core
       is in reset
     - SLVERR, BIST does not start.
   * - BIST start while BIST runs
     - SLVERR.
   * - ``STREAM_EN`` set while BIST runs
     - Stored. ``pix_tready`` rises after BIST and the table initialization.
   * - Coefficient access while BIST runs
     - SLVERR, nothing written.
   * - Write to a read-only register
     - OKAY, ignored.
   * - Clear of a counter (any RC register) and an event of that counter in
       the same core_clk cycle
     - The clear wins: the counter reads 0 afterwards and that event is not
       counted. The next event counts 1. The timing of both is given in the
       specification (Registers and counters).
   * - ``ERR_GAP`` clear while a line is taken, and ``LINE_COUNT`` write
     - Independent. Clearing ``ERR_GAP`` leaves ``LINE_COUNT`` and the line
       numbers of the stream alone, and a ``LINE_COUNT`` write leaves
       ``ERR_GAP`` alone.
   * - Closing read against queued operations of other labels
     - The closing read goes first. A closing label never has queued
       operations of its own.
   * - Run operation or absorb against a full queue
     - The operation is dropped, the survivor's dropped flag is set and
       ``ERR_DROP`` counts it. Only lines with gaps inside them, which are
       outside the protocol, fill the queue.
   * - No free label at a new run
     - The run is lost and ``ERR_LOST`` counts it. When a later column of the
       run touches an object of the line above, the run's pixels join that
       object, whose record then carries the lost flag.
