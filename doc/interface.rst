Interface
=========

This chapter describes everything that you can see at the ports and
registers of Lobby-TSU: the top level ``tsu_top`` and the bank partition
``tsu_bank``. It gives every field layout and states what happens where two
requests meet on one address or resource. The timing budgets of the ports
are given in the specification.

Conventions
-----------

Every top-level interface except the clocks, resets and scan ports is a
valid/ready channel. The bank partition's signals have no ready, as
described under Bank partition ports. A beat is transferred in a cycle in
which both ``valid`` and ``ready`` are high.
Once ``valid`` is high it stays high, with stable data, until the beat is
transferred. A port never lowers ``ready`` in response to its own ``valid``
in the same cycle, so a master must not wait for ``ready`` before raising
``valid``.

Bit 0 is the least significant bit. Fields marked reserved are ignored on
inputs and driven as zero on outputs.

Common encodings:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - encoding
   * - page size
     - 2
     - 0 is 4 KB, 1 is 64 KB, 2 is 16 MB, 3 is invalid
   * - LPID
     - 8
     - logical partition
   * - PID
     - 16
     - process
   * - EA
     - 48
     - effective address; the ESID is EA[47:28]
   * - VSID
     - 24
     - virtual segment, the upper part of the 52-bit virtual address
   * - RPN
     - 40
     - real page number, RA[51:12]
   * - attributes
     - 17
     - page attributes, carried unchanged from the refill to the response
   * - context tag
     - 5
     - index of a context table entry
   * - sequence number
     - 16
     - number of an invalidation in the invalidation order

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous
   * - ``ctl_clk``
     - in
     - 1
     - control clock, 425 MHz, rising edges aligned with every other
       ``clk`` rising edge
   * - ``ctl_rst_n``
     - in
     - 1
     - control-domain reset, active low, asynchronous

``rst_n`` must be held low for at least 8 ``clk`` cycles and
``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles. The specification
explains these lengths and what a reset of one domain alone does.

West: fabric commands and responses (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``fab_cmd_valid``, ``fab_cmd_ready``
     - in, out
     - 1, 1
   * - ``fab_cmd_data``
     - in
     - 128
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - 1, 1
   * - ``fab_rsp_data``
     - out
     - 64

Fabric command, ``fab_cmd_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - opcode
     - 1 by-page invalidation, 2 segment invalidation, 3 partition
       invalidation, 4 process invalidation, 5 tlbsync; any other value is
       an unknown opcode
   * - 11:4
     - tag
     - returned in the response
   * - 19:12
     - LPID
     - used by every invalidation
   * - 35:20
     - PID
     - used by by-page, segment and process invalidations
   * - 37:36
     - page size
     - by-page invalidation only; 3 is an error
   * - 85:38
     - EA
     - by-page: the page's address (bits below the page size are ignored);
       segment: the ESID in EA[47:28]
   * - 127:86
     - reserved
     -

Fabric response, ``fab_rsp_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - tag
     - the command's tag
   * - 11:8
     - opcode
     - the command's opcode
   * - 13:12
     - status
     - 0 done, 1 error (unknown opcode or invalid page size)
   * - 29:14
     - sequence number
     - for an invalidation, its own number; for a tlbsync, the number of
       the last invalidation or rewrite sweep issued before it; 0 for an
       error
   * - 63:30
     - reserved
     -

Every command gets exactly one response, and responses leave in command
order. An invalidation's response is sent when all eight banks have
cleared it. A tlbsync's response is sent when the tlbsync completes. A
command with an error gets its response without any other effect.

North: core-ring invalidations and acknowledgments (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ring_inv_valid``, ``ring_inv_ready``
     - out, in
     - 1, 1
   * - ``ring_inv_data``
     - out
     - 128
   * - ``ring_ack_valid``, ``ring_ack_ready``
     - in, out
     - 1, 1
   * - ``ring_ack_data``
     - in
     - 32

``ring_inv_data`` has the fabric command layout, for opcodes 1 to 4 only,
with the invalidation's sequence number in bits 101:86 and the fabric tag
in bits 11:4. Fields that the opcode does not use are copied from the
command unchanged. A tlbsync and a context rewrite are never sent to the
ring.

``ring_ack_data`` holds one bit per core. A set bit i means that core i
has performed its oldest invalidation that it has not yet acknowledged. A
beat can acknowledge for any number of cores. Each core acknowledges every
invalidation exactly once, in the order received, whether or not it is
enabled in ``CORE_ENABLE``.

South: lookups (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``lkp_req_valid``, ``lkp_req_ready``
     - in, out
     - 1, 1
   * - ``lkp_req_data``
     - in
     - 96
   * - ``lkp_rsp_valid``, ``lkp_rsp_ready``
     - out, in
     - 1, 1
   * - ``lkp_rsp_data``
     - out
     - 96

Lookup request, ``lkp_req_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - requester ID, returned in the response
   * - 15:8
     - LPID
   * - 31:16
     - PID
   * - 79:32
     - EA; bits 43:32 (EA[11:0]) lie inside the smallest page and are not read
   * - 95:80
     - reserved

Lookup response, ``lkp_rsp_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - requester ID
     -
   * - 9:8
     - status
     - 0 hit, 1 no context, 2 retry, 3 fault
   * - 11:10
     - page size
     - hit only
   * - 51:12
     - RPN
     - hit only
   * - 68:52
     - attributes
     - hit only
   * - 95:69
     - reserved
     -

Every request gets exactly one response. Responses can leave in any order,
so the requester matches them by ID. A requester that keeps several
lookups in flight must give them different IDs.

South: walks and refills (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - 1, 1
   * - ``walk_req_data``
     - out
     - 64
   * - ``walk_fill_valid``, ``walk_fill_ready``
     - in, out
     - 1, 1
   * - ``walk_fill_data``
     - in
     - 128

Walk launch, ``walk_req_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - page walk (kind 0)
     - segment walk (kind 1)
   * - 3:0
     - walk ID
     - walk ID
   * - 4
     - kind
     - kind
   * - 12:5
     - LPID
     - LPID
   * - 14:13
     - page size
     - PID[1:0]
   * - 28:15
     - VSID[13:0]
     - PID[15:2]
   * - 38:29
     - VSID[23:14]
     - ESID[9:0]
   * - 48:39
     - EA[21:12]
     - ESID[19:10]
   * - 54:49
     - EA[27:22]
     - reserved
   * - 63:55
     - reserved
     - reserved

So a page walk carries the VSID in bits 38:15 and EA[27:12] in bits 54:39,
and a segment walk carries the PID in bits 28:13 and the ESID in bits
48:29. EA bits below the page size are those of the lookup, not zero.

Refill, ``walk_fill_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - page refill (kind 0)
     - segment refill (kind 1)
   * - 3:0
     - walk ID
     - walk ID
   * - 4
     - kind
     - kind
   * - 5
     - fault: no translation exists
     - fault: no segment exists
   * - 7:6
     - reserved
     - base page size
   * - 47:8
     - RPN
     - VSID in 31:8
   * - 64:48
     - attributes
     - reserved
   * - 127:65
     - reserved
     - reserved

The walker returns exactly one refill for each walk, with the walk's ID and
kind, in any order. A refill must not name a walk before ``walk_req`` has
transferred it. A refill whose ID names no walk in flight, or whose
kind differs from the walk's, is dropped and counted in
``REFILL_DROP_COUNT``. A segment refill with page size 3 is taken as a
fault.

East: AXI4-Lite (``ctl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2

The slave handles one transaction at a time. A write takes its address and
data beats in either order. When a read and a write are both waiting, the
write goes first. ``bresp`` and ``rresp`` are 0 (OKAY) or 2 (SLVERR).
Address bits 1:0 are ignored.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 128
     - chain inputs
   * - ``scan_out``
     - out
     - 128
     - chain outputs, gated by ``scan_en``

Chains 0 to 95 are the banks' own, twelve for each bank (bank b has chains
12b to 12b+11). Chains 96 to 127 are the top's, and chain 127 holds the ``ctl_clk`` flops. Every chain is at most 400
flops long and stays within one clock. While ``scan_en`` is low every
``scan_out`` is 0.

Registers
---------

Registers are 32 bits wide at word addresses. Every register lives in the
``clk`` domain, and each access crosses from ``ctl_clk`` by a level
handshake, so an access takes a few cycles. Bytes whose ``wstrb`` bit is
0 keep their value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5453_5531
     - identifies the block
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: a context write is in progress; bit 1: a tlbsync is waiting;
       bit 2: an accepted invalidation or rewrite sweep is not yet
       acknowledged by all eight banks
   * - 0x008
     - ``CORE_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - bit i: tlbsync waits for core i's acknowledgments
   * - 0x00C
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 1:0: 0 or 3 off, 1 single error, 2 double error; bit 4: 1
       tag word, 0 data word
   * - 0x010
     - ``ECC_CORRECTED``
     - RW
     - 0
     - single-bit errors seen
   * - 0x014
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - double-bit errors seen
   * - 0x018
     - ``ECC_LOG``
     - RW
     - 0
     - the last error: bit 0 valid, bit 1 double, bit 2 tag word, bits 5:3
       bank, bits 7:6 way, bits 14:8 set
   * - 0x01C
     - ``RETRY_COUNT``
     - RW
     - 0
     - lookups answered with retry
   * - 0x020
     - ``REFILL_DROP_COUNT``
     - RW
     - 0
     - refills dropped for an unknown walk ID
   * - 0x024
     - ``CMD_ERROR_COUNT``
     - RW
     - 0
     - fabric commands answered with an error
   * - 0x080 + 4i
     - ``CONTEXT[i]``
     - RW
     - 0
     - context table entry i (0 to 31): bits 7:0 LPID, bits 23:8 PID, bit
       31 valid

Counters saturate at 0xFFFF_FFFF. A write to a counter or to ``ECC_LOG``
clears the bytes whose ``wstrb`` bit is 1, whatever the data. Bits that a
row does not list (for example ``ECC_INJECT`` bits 31:5 and 3:2 and
``CONTEXT[i]`` bits 30:24) read as 0 and ignore writes. A read or write of
any other address, and a write to ``ID`` or ``STATUS``, gets SLVERR and
changes nothing. A read that gets SLVERR returns 0.

``ECC_INJECT`` applies to every fill written while it is set, in every
bank. A single error flips codeword bit 0 and a double error flips bits 0
and 1 of the chosen word. Bits 1:0 set to 3 inject nothing.

Context writes
~~~~~~~~~~~~~~

A write to ``CONTEXT[i]`` while entry i is invalid takes effect at once. A
write to a valid entry is a context rewrite, in three steps:

1. Entry i stops matching lookups at once, so lookups of the old context
   get no-context responses. It keeps matching fabric invalidations with
   its old LPID and PID.
2. A process sweep of context tag i is ordered with the fabric
   invalidations and runs in every bank.
3. When all eight banks have acknowledged the sweep, the new value is
   written and the write response is sent.

``STATUS`` bit 0 is high from step 1 to step 3. Writes that leave the
value unchanged are rewrites too.

Ordering and meeting requests
-----------------------------

Where two requests can meet on one address or resource, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two fabric commands
     - performed and answered in arrival order
   * - a probe and a fill on one set
     - ordered by the hub's issue order: a fill issued first is installed
       before the probe reads the set, and the probe clears it if it
       matches
   * - a lookup and a clear on one set
     - ordered by each bank's SRAM port: a lookup that reads the set
       after the clear misses, and one that reads it before may hit and
       carries the number of the last invalidation performed before it
   * - a refill and an invalidation in one cycle
     - the invalidation is issued first, so the refill is checked against
       it
   * - a refill and any invalidation whose mask holds its context tag,
       issued after its lookup passed the context table, or issued before
       it but not yet performed in the lookup's bank when the lookup read
       it
     - the refill is not installed and the lookup gets a retry
   * - a lookup and a context write in one cycle
     - the lookup sees the table as it was before the write
   * - a lookup and a rewrite of its context while it is in flight
     - the lookup gets no-context if it has passed the context table and
       has not yet reached the South queue when the rewrite's sweep is
       issued, whatever its bank or refill returns; a response already in
       the South queue, or a hit that leaves the hub for it in the sweep's
       issue cycle, leaves unchanged
   * - an AXI context write and fabric invalidations
     - the old context stays matched by invalidations until its sweep is
       acknowledged
   * - core acknowledgments and a waiting tlbsync
     - acknowledgments taken in a cycle count before the tlbsync's check
       in that cycle
   * - two fills of one translation
     - the second reuses the way of the first, so a set never holds two
       valid copies
   * - lookups from one requester
     - no order; each response carries its ID

A tlbsync completes only when every invalidation accepted before it has
been cleared in all eight banks and acknowledged by every core enabled in
``CORE_ENABLE``, and when every lookup response that was inside the top at
that moment has left through the South port. No translation delivered
after a tlbsync's response can come from an entry or a walk that an
earlier invalidation covered.

Bank partition ports
--------------------

``tsu_bank`` is placed eight times. All its inputs are registered next to
their pins and all its outputs come from registers. The hub drives one
command bus and one lookup bus to every bank, each with a valid bit for
each bank, and each bank returns its own response and acknowledgment
signals. No ready crosses between the levels: the hub holds six command
credits and four lookup credits for each bank.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered synchronous reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - a command for this bank
   * - ``cmd_op``
     - in
     - 2
     - 0 probe, 1 sweep, 2 page fill, 3 segment fill
   * - ``cmd_sweep_seg``
     - in
     - 1
     - sweep only: match the ESID in ``cmd_epn[35:16]`` too
   * - ``cmd_mask``
     - in
     - 32
     - probe and sweep: context tags to clear
   * - ``cmd_seq``
     - in
     - 16
     - probe and sweep: sequence number
   * - ``cmd_psize``
     - in
     - 2
     - probe and fills: page size
   * - ``cmd_epn``
     - in
     - 36
     - EA[47:12]
   * - ``cmd_ctx``
     - in
     - 5
     - fills: context tag
   * - ``cmd_data``
     - in
     - 57
     - page fill: RPN in 39:0, attributes in 56:40; segment fill: VSID in
       23:0
   * - ``req_valid``
     - in
     - 1
     - a lookup for this bank
   * - ``req_slot``
     - in
     - 2
     - the hub's credit slot, returned in the response
   * - ``req_ctx``
     - in
     - 5
     - context tag
   * - ``req_epn``
     - in
     - 36
     - EA[47:12]
   * - ``rsp_valid``
     - out
     - 1
     - a lookup result
   * - ``rsp_slot``
     - out
     - 2
     - the request's slot
   * - ``rsp_status``
     - out
     - 2
     - 0 hit, 1 page miss, 2 segment miss
   * - ``rsp_psize``
     - out
     - 2
     - hit and page miss: page size from the segment cache
   * - ``rsp_data``
     - out
     - 57
     - hit: RPN and attributes as in ``cmd_data``; page miss: VSID in 23:0
   * - ``rsp_seq``
     - out
     - 16
     - number of the last invalidation that had cleared this bank when
       the lookup read the valid bits
   * - ``ack_done``
     - out
     - 1
     - a probe or sweep has finished, in command order
   * - ``ack_credit``
     - out
     - 1
     - one command left the command queue
   * - ``ack_ecc_corr``, ``ack_ecc_uncorr``
     - out
     - 1, 1
     - a single-bit or a double-bit error was found
   * - ``ack_ecc_info``
     - out
     - 10
     - with an error: bit 0 tag word, bits 2:1 way, bits 9:3 set
   * - ``cfg_ecc_inject``
     - in
     - 2
     - as ``ECC_INJECT`` bits 1:0
   * - ``cfg_ecc_target``
     - in
     - 1
     - as ``ECC_INJECT`` bit 4
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - the bank's chains

Each signal of ``rsp_`` and ``ack_`` is valid for one cycle and has no
ready. A command, lookup or acknowledgment is a one-cycle event. Without
contention, ``rsp_valid`` or ``ack_done`` is high six cycles after the
lookup or probe is valid at the bank's pins.

Lookups are sent to bank ``EA[30:28] ^ EA[33:31]``. Inside a bank the set
is the page number's low seven bits: EA[18:12] for 4 KB pages, EA[22:16]
for 64 KB and EA[30:24] for 16 MB.

Stored words
~~~~~~~~~~~~

Each word is 57 bits of payload and 7 check bits of a (64,57) Hsiao
SEC-DED code, payload in codeword bits 56:0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - tag
     - 35:0
     - EA[47:12], with bits below the page size zero
   * - tag
     - 37:36
     - page size
   * - tag
     - 42:38
     - context tag
   * - tag
     - 56:43
     - zero
   * - data
     - 39:0
     - RPN
   * - data
     - 56:40
     - attributes
