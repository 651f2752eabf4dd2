Units and internal ports
========================

The controller is split into the units below. Each unit sits in its own
folder under ``rtl/`` and talks to the others only through the ports listed
here. Types come from ``timaru_pkg``. Every port is a valid and ready pair
unless stated, and a transfer happens on a clock edge where both are high.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Folder
     - Clocks
   * - clocks and resets
     - ``timaru_clocks``
     - ``rtl/top``
     - all
   * - link layer
     - ``link_layer``
     - ``rtl/link``
     - ``rx_clk``, ``tx_clk``, ``core_clk``
   * - ingress, queue manager, egress
     - ``transport_front``
     - ``rtl/core``
     - ``core_clk``
   * - weighted arbiter
     - ``arbiter``
     - ``rtl/core``
     - ``core_clk``
   * - tag engine (contexts, pipeline, die queues, purge)
     - ``tag_engine``
     - ``rtl/core``
     - ``core_clk``
   * - registers and configuration flash port
     - ``registers``
     - ``rtl/core``
     - ``core_clk``
   * - back end (8 channel sequencers, 4 data movers)
     - ``nand_backend``
     - ``rtl/nand``
     - ``core_clk`` at its tag engine ports, ``nand_clk`` at its SDRAM
       ports and inside, ``nand_dqs_clk`` for the write strobe
   * - SDRAM controller
     - ``sdram_ctrl``
     - ``rtl/sdram``
     - each port in its client's clock, ``sdram_clk`` inside
   * - top level
     - ``timaru_top``
     - ``rtl/top``
     - all

Common cells
------------

Every crossing between unrelated clocks uses ``async_fifo`` (Gray-coded
pointers) or ``sync_level`` from ``rtl/common``. Resets use
``reset_sync`` (asynchronous assertion, synchronous release). While either
side of an ``async_fifo`` is in reset, its write side shows full and its read
side shows empty, and both pointer sets are cleared before either side runs
again.

Link layer to transport
-----------------------

Both streams run on ``core_clk`` and carry 64-bit link words.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rx_valid``, ``rx_ready``, ``rx_data[63:0]``
     - link to front
     - received frame words: two header words, then the payload. The CRC
       word is not passed on
   * - ``rx_sof``
     - link to front
     - with header word 0
   * - ``rx_eof``
     - link to front
     - with the last word of the frame
   * - ``rx_good``
     - link to front
     - with ``rx_eof``: the frame was accepted in sequence with a good
       payload CRC. A frame with ``rx_good`` low must leave no effect, and
       will be sent again
   * - ``tx_valid``, ``tx_ready``, ``tx_data[63:0]``, ``tx_sof``, ``tx_eof``
     - front to link
     - frame to send: two header words with SEQ and HCRC zero, then the
       payload without CRC word. The link layer fills in SEQ and HCRC,
       appends the payload CRC and keeps the frame until it is acknowledged
   * - ``link_up``
     - link to core
     - level, the link is up and frames flow
   * - ``link_down``
     - link to core
     - one-cycle pulse when the link is lost. The tag engine purges every
       open tag, and the front sends QUEUE STATE after the next ``link_up``

Only sequenced frame types reach the front. ACK and NAK are handled inside
the link layer. A frame partly delivered when ``link_down`` pulses never gets
``rx_eof``, so the front drops it. A frame delivered with ``rx_good`` low is never followed by a
good copy with a different header.

Front to arbiter and tag engine
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``sq_backlog[31:0]``
     - front to arbiter
     - level
     - queue has a submitted entry at SQ head that is not void
   * - ``grant_req``, ``grant_qid``
     - arbiter to front
     - valid and ready (``grant_req_ready``)
     - fetch the head entry of this queue
   * - ``grant_done``
     - front to arbiter
     - pulse
     - the fetch finished and its GRANT event was handed to the tag engine
   * - ``submit``
     - front to tag engine
     - ``submit_t``
     - COMMAND that passed the SQ and CQ checks
   * - ``submit_resp_valid``, ``submit_resp_open``
     - tag engine to front
     - pulse and level
     - the tag opened (``1``) or was already open (``0``)
   * - ``grant``
     - front to tag engine
     - ``grant_t``
     - fetched entry
   * - ``data_rx``
     - front to tag engine
     - ``data_rx_t``
     - end of a DATA OUT whose header found the tag expecting data
   * - ``expect_data[255:0]``
     - tag engine to front
     - level
     - tag is a granted PROGRAM that has been sent READY TO TRANSFER and
       has no accepted DATA OUT
   * - ``tm_req``
     - front to tag engine
     - ``tm_req_t``
     - task management request
   * - ``tm_resp_valid``, ``tm_resp_code[7:0]``
     - tag engine to front
     - pulse and level
     - response to the last request, once its marking is done
   * - ``tag_out``
     - tag engine to front
     - ``tag_out_t``
     - READY TO TRANSFER, DATA IN and completion posts, in one stream so
       that every tag's frames leave in order
   * - ``egress_done``
     - front to tag engine
     - ``egress_done_t``
     - a DATA IN has been handed to the link, with the result of the page
       CRC check
   * - ``post_done``, ``post_qid``
     - front to tag engine
     - pulse
     - a completion was written to a CQ (for the in-flight count and the
       queue's open-tag count)
   * - ``link_up``, ``link_down``
     - link layer to tag engine
     - level and pulse
     - link-loss purge, and the rules while the link is down
   * - ``stale_event``
     - tag engine to registers
     - pulse
     - a die done was dropped because its tag was not ACTIVE

The front sends events to the tag engine in frame order and waits for the
response to ``submit`` and ``tm_req`` before it reads the next frame, so a
task management request always sees the effect of every earlier frame.

Arbiter
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``weight[32][7:0]``
     - registers to arbiter
     - zero-based weights
   * - ``window[8:0]``
     - registers to arbiter
     - in-flight window, 1 to 256
   * - ``inflight[8:0]``
     - tag engine to arbiter
     - granted tags not yet ended
   * - ``grant_count[32][31:0]``
     - arbiter to registers
     - grants per queue since reset

Tag engine to back end
----------------------

Both ports run on ``core_clk``. The back end crosses them to ``nand_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``die_cmd[8]``
     - tag engine to back end, one port per channel
     - ``die_cmd_t``
     - start an operation. Ready stays low until the channel has finished its
       start-up after configuration or a nand_clk reset. The tag engine sends
       at most one command per die until that die reports done
   * - ``die_cmd_close``
     - top level to tag engine
     - level
     - a nand_clk DOMAIN RESET follows in 16 cycles. The tag engine offers no
       die command and withdraws an offer not yet taken while it is high
   * - ``die_done``
     - back end to tag engine
     - ``die_done_t``
     - the operation ended, with the data mover's result folded in

The buffer slot of tag ``t`` is the 4 KiB starting at ``t * 4096``. For a
PROGRAM, ``crc`` carries the page CRC the mover must see before it confirms
the program. For a READ, ``done.crc`` carries the CRC of the page as read.

SDRAM ports
-----------

Six ports share the buffer: port 0 link ingress (write, ``core_clk``), port 1
link egress (read, ``core_clk``) and ports 2 to 5 the data movers
(``nand_clk``). Each port runs in its client's clock, and its transfers are
bursts of 64 words (512 bytes) inside one slot.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``req_valid``, ``req_ready``, ``req_write``, ``req_slot[7:0]``, ``req_burst[2:0]``
     - client to controller
     - one burst of slot ``req_slot`` at word ``64 * req_burst``
   * - ``wr_valid``, ``wr_ready``, ``wr_data[63:0]``
     - client to controller
     - write data, 64 words per write burst, in request order
   * - ``rd_valid``, ``rd_ready``, ``rd_data[63:0]``
     - controller to client
     - read data, 64 words per read burst, in request order

A port's bursts complete in request order. Bursts of different ports are
unordered, so a client that must see its own write before another port reads
the slot waits for the write to be acknowledged. ``wr_ack`` pulses in the
client's clock when a write burst has reached the SDRAM.

Registers
---------

The register block is reached through ``reg_req`` (``reg_req_t``) and
``reg_resp`` (``reg_resp_t``), both on ``core_clk``, from the front. The map
is in the register section of the interface document.
