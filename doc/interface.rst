Axbridge-TLB interface
======================

``axbridge_tlb`` translates the data addresses of one core. Three lookup ports
take a virtual address each cycle and answer two cycles later. Misses are
completed out of order on one completion port. This note gives what is seen at
the ports and in the software-visible registers, fully enough to verify from.
Internal structure is in the specification.

Cycle numbering: a signal "in cycle t" is the value sampled by the rising edge
of ``clk`` that ends cycle t. Every port except the APB group belongs to
``clk``.

Ports
-----

AGU lookup ports (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three identical groups, ``agu0_`` and ``agu1_`` for loads, ``agu2_`` for
stores. Any access type may use any port.

==================  ===  =====  ============================================
signal              dir  width  meaning
==================  ===  =====  ============================================
``aguN_valid``      in   1      request in this cycle
``aguN_vaddr``      in   48     virtual address
``aguN_type``       in   3      access type (table below)
``aguN_tag``        in   7      core's identifier, returned unchanged
``aguN_resp_valid`` out  1      response, two cycles after the request
``aguN_resp_tag``   out  7      tag of the request
``aguN_resp_status`` out 2      ``HIT``, ``MISS``, ``FAULT`` or ``RETRY``
``aguN_resp_paddr`` out  52     physical address, with ``HIT`` only
``aguN_resp_fault`` out  4      fault code, with ``FAULT`` only
==================  ===  =====  ============================================

The ports are valid-only: a request is never refused at the port. Every
request presented in cycle t while the block is out of reset gets exactly one
response with ``resp_valid`` high in cycle t+2, on the same port.

============  ======  ========================================================
status        code    meaning
============  ======  ========================================================
``HIT``       0       translated; ``resp_paddr`` is valid and no fault applies
``MISS``      1       accepted; exactly one completion with this port and tag
                      follows on ``agu_cpl_``
``FAULT``     2       translated from a cached entry, and the access faults;
                      ``resp_fault`` gives the code
``RETRY``     3       not accepted because the miss queue (8 entries) or the
                      token sequencer is full; the core presents it again.
                      When fewer entries are free than misses in one cycle,
                      which port gets ``RETRY`` is free
============  ======  ========================================================

Access types:

======  =============  ======================================================
code    name           rule
======  =============  ======================================================
0       ``LOAD``       ordinary read
1       ``STORE``      ordinary write
2       ``SS_PUSH``    shadow-stack write (push, call)
3       ``SS_POP``     shadow-stack read (pop, return)
4       ``TOKEN_SET``  token update that sets the busy bit
5       ``TOKEN_CLR``  token update that clears the busy bit
6, 7    reserved       fault ``RESERVED_TYPE`` once the page is found present
======  =============  ======================================================

Token types always answer ``MISS`` or ``RETRY``, never ``HIT`` or ``FAULT``.
Their result, faults included, comes on ``agu_cpl_`` when the sequence ends.

All data outputs of a port are zero in every cycle in which its
``resp_valid`` is low. ``resp_paddr`` is zero unless the status is ``HIT``, and
``resp_fault`` is zero unless the status is ``FAULT``.

Completion port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ================================================
signal            dir  width  meaning
================  ===  =====  ================================================
``agu_cpl_valid`` out  1      one completion in this cycle
``agu_cpl_port``  out  2      port of the request (0, 1 or 2)
``agu_cpl_tag``   out  7      tag of the request
``agu_cpl_paddr`` out  52     physical address when ``fault`` is ``NONE``,
                              else zero
``agu_cpl_fault`` out  4      fault code
================  ===  =====  ================================================

At most one completion leaves per cycle, oldest request first among those
ready. All outputs are zero while ``agu_cpl_valid`` is low. Completion order
between requests is otherwise free.

Latency: a request that misses the L1 DTLB and hits the L2 TLB, with no other
miss, walk, invalidation, array access or token in progress, completes in
cycle t+7 at the latest (t+9 is the specification's bound: seven cycles after
the cycle t+2 in which a hit would have answered). An L1 hit answers in t+2.

Data cache ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===  =====  =========================================
signal                   dir  width  meaning
=======================  ===  =====  =========================================
``dc_drain_req``         out  1      store-buffer drain request (level)
``dc_drain_done``        in   1      store buffer drained (level)
``dc_req_valid``         out  1      request to the data cache
``dc_req_write``         out  1      1 write, 0 read
``dc_req_lock``          out  1      locked read, or the releasing write
``dc_req_paddr``         out  52     physical address (8-byte aligned)
``dc_req_wdata``         out  64     write data, zero for a read
``dc_req_ready``         in   1      request accepted when valid and ready
``dc_resp_valid``        in   1      read data returns
``dc_resp_rdata``        in   64     read data
``dc_resp_miss``         in   1      the line was not present; no data, no lock
``dc_resp_ready``        out  1      response accepted when valid and ready
``dc_ret_valid``         in   1      return check request
``dc_ret_tag``           in   7      core's identifier
``dc_ret_pop``           in   64     value popped from the shadow stack
``dc_ret_addr``          in   64     return address
``dc_ret_ready``         out  1      request accepted when valid and ready
``dc_ret_result_valid``  out  1      result, valid only
``dc_ret_result_tag``    out  7      tag of the request
``dc_ret_result_mismatch`` out 1     the two values differ
=======================  ===  =====  =========================================

Only the token sequencer uses ``dc_drain_``, ``dc_req_`` and ``dc_resp_``.

* Drain is a four-phase handshake: ``dc_drain_req`` rises, the cache raises
  ``dc_drain_done`` once every older store is performed, ``dc_drain_req``
  falls, and ``dc_drain_done`` falls. ``dc_drain_req`` rises again only after
  ``dc_drain_done`` has been seen low.
* ``dc_req_`` is valid/ready. Its fields hold steady while valid is high and
  ready is low. At most one read is outstanding.
* A read always has ``dc_req_lock`` high. Its response either has
  ``dc_resp_miss`` high, in which case no lock is held and the sequencer
  presents the same locked read again, or returns the data and holds the line
  locked in the data cache.
* Every locked read that returns without ``miss`` is followed by exactly one
  write with ``dc_req_lock`` high to the same address, the releasing write,
  and by no other data-cache request before it. Writes get no response.
* ``dc_resp_ready`` is high whenever the block is out of reset.

Return check: ``dc_ret_ready`` is high in every cycle in which the block is out
of reset. A request accepted in cycle t gives ``dc_ret_result_valid`` in cycle
t+2 with its tag and ``mismatch`` = (``pop`` != ``addr``) when ``CTRL.RET_EN``
is 1, and 0 when it is 0. Results leave in request order. The result outputs
are zero while ``dc_ret_result_valid`` is low.

Feedthrough (north in, south out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================
signal             dir  width  meaning
=================  ===  =====  ==========================================
``ft_in_data``     in   256    L2 cache fill data
``ft_in_ecc``      in   32     its ECC
``ft_in_ctrl``     in   12     its control bits
``ft_out_data``    out  256    ``ft_in_data`` two cycles earlier
``ft_out_ecc``     out  32     ``ft_in_ecc`` two cycles earlier
``ft_out_ctrl``    out  12     ``ft_in_ctrl`` two cycles earlier
=================  ===  =====  ==========================================

The value on ``ft_out_*`` in cycle t+2 equals the value on ``ft_in_*`` in cycle
t in every cycle, whatever ``ctrl`` holds. The only exception is reset: while
the block is in reset both stations hold ``ctrl`` at zero, so ``ft_out_ctrl``
is zero from the first cycle of reset until two cycles after it ends.

Walker and paging control (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ===========================================
signal              dir  width  meaning
==================  ===  =====  ===========================================
``ptw_req_valid``   out  1      page-table read request
``ptw_req_addr``    out  48     physical address of one 64-bit entry
``ptw_req_ready``   in   1      request accepted when valid and ready
``ptw_resp_valid``  in   1      entry returns
``ptw_resp_entry``  in   64     the entry
``ptw_resp_error``  in   1      the read failed; the walk ends with a fault
``ptw_resp_ready``  out  1      response accepted when valid and ready
``ptw_root``        in   36     physical address [47:12] of the PML4 table
``ptw_inv_valid``   in   1      invalidation in this cycle
``ptw_inv_all``     in   1      with ``inv_valid``: invalidate every entry
``ptw_inv_vaddr``   in   36     with ``inv_valid``: page [47:12] to remove
==================  ===  =====  ===========================================

The walker link is valid/ready with at most one request outstanding, and
responses return in order. ``ptw_req_addr`` holds steady while valid is high
and ready is low. ``ptw_resp_ready`` is high whenever the block is out of
reset.

``ptw_root`` is sampled every cycle. A cycle in which it differs from the
previous cycle's value is a change of root and acts as an invalidation of
every entry.

APB (south edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
out. Standard APB with wait states. ``apb_prdata`` is zero except in the
cycle that completes a read, and ``apb_pslverr`` is low except in the cycle
that completes a failed access. ``apb_pready`` is low while the APB domain is
in reset.

Clocks, resets and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ================================================
signal         dir  width  meaning
=============  ===  =====  ================================================
``clk``        in   1      core clock, 833.33 ps
``rst_n``      in   1      core reset, active low, synchronous to ``clk``
``pclk``       in   1      APB clock, 10 ns, asynchronous to ``clk``. It
                           may stop between APB accesses.
``presetn``    in   1      APB reset, active low, synchronous to ``pclk``
``scan_en``    in   1      scan shift enable; 0 in functional mode
``scan_in``    in   16     scan chain inputs
``scan_out``   out  16     scan chain outputs (0 in the RTL)
=============  ===  =====  ================================================

Translation
-----------

Paging is x86 four-level paging with 48-bit virtual and 52-bit physical
addresses. ``ptw_root`` points at the PML4 table. The walk reads at most four
entries (PML4, PDPT, PD, PT), each at
``{table[47:12], vaddr[47-9l:39-9l], 3'b000}`` for level l = 0 to 3.

Entry bits used (all others ignored):

=======  =====  ============================================================
bits     name   meaning
=======  =====  ============================================================
0        P      present
1        W      writable
5        A      accessed (leaf only)
6        D      dirty (leaf only)
7        PS     leaf at PDPT (1 GB page) or PD (2 MB page); ignored in PML4
51:12    ADDR   next table, or page frame (low bits below the page size
                ignored)
=======  =====  ============================================================

The walk ends with:

* ``WALK_ERROR`` when ``ptw_resp_error`` is high, or when a present non-leaf
  entry points at a table at or above 2^48 (``ADDR[51:48]`` not zero);
* ``NOT_PRESENT`` when an entry read without error has P = 0;
* otherwise a leaf of 4 KB, 2 MB or 1 GB. The physical address is the frame
  with the virtual address's offset within the page.

Only ``ptw_resp_error`` is logged (``ERR_LOG`` source 5).

A walk reads over the walker link only the levels below the deepest upper
level entry held in the walk cache (``CTRL.WC_EN`` = 1). The walk cache keeps
the PML4, PDPT and PD entries that walks read, four ways a set, so after an
invalidation four entries of one set stay until a fifth replaces one. Two
separate walks of one page, such as after a ``RETRY`` burst, may fill two
L2 ways with the same translation.

Attributes of the translation:

* ``W`` (write permission) is the AND of W over every level of the walk.
* ``SS`` (shadow-stack page) is leaf W = 0 and leaf D = 1, with W = 1 at every
  upper level.
* ``A`` and ``D`` are the leaf's.

Permission and fault priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rule that applies gives the fault. Each request is checked with its
own type.

==  ===================  ====================================================
#   fault                applies when
==  ===================  ====================================================
1   ``WALK_ERROR`` (6),  the walk ended with that result
    ``NOT_PRESENT`` (1)
2   ``RESERVED_TYPE``    type 6 or 7
    (2)
3   ``SHADOW_STACK`` (4) ``STORE`` to an SS page, or ``SS_PUSH``, ``SS_POP``,
                         ``TOKEN_SET`` or ``TOKEN_CLR`` to a page that is not SS
4   ``WRITE_PROTECT``    ``STORE`` with W = 0
    (3)
5   ``ASSIST`` (5)       A = 0; or ``STORE`` with D = 0
6   ``ALIGN`` (7)        token type with ``vaddr[2:0]`` not zero
7   ``TOKEN_MISMATCH``   token compare failed (below)
    (8)
==  ===================  ====================================================

``LOAD`` may read an SS page. Fault code 0 is ``NONE``. Codes 9 to 15 are not
used.

Caching rules seen at the ports:

* A leaf with A = 0 is never cached. A request that meets it gets ``ASSIST``.
  A walk whose result gives any of its waiting requests ``ASSIST`` (a
  ``STORE`` waiting on a leaf with D = 0, say) fills neither the L1 nor the
  L2.
* A ``STORE`` that finds a cached translation with D = 0 gets ``ASSIST``, and
  that page is removed from every level of caching, so the core's replay,
  after it has set D, walks again and sees the new entry. A request presented
  in the cycle of the ``ASSIST`` response or completion, or later, never finds
  the removed entry; one presented a cycle earlier may still hit it.
* A faulting translation may stay cached; only ``ASSIST`` removes it.

Token update
~~~~~~~~~~~~

A token request translates its address with its own type, and then checks
alignment. Any fault ends it there. Otherwise the sequencer:

#. drains the store buffer (``dc_drain_``);
#. issues a locked read of ``paddr`` and, on ``miss``, issues it again until
   data returns;
#. compares the data with the expected token, ``{sext(vaddr)[63:3], 2'b00,
   busy}``, where ``sext`` sign-extends the 48-bit address and ``busy`` is 0
   for ``TOKEN_SET`` and 1 for ``TOKEN_CLR``;
#. issues the releasing write: on a match the expected token with bit 0
   inverted, else the data read, unchanged;
#. completes on ``agu_cpl_`` with ``NONE`` and the physical address on a
   match, or ``TOKEN_MISMATCH`` with zero address.

One token is handled at a time. Let a token be presented in cycle t0 and
complete in cycle c. Another token presented from t0+1 to c-3 gets
``RETRY``, and one presented from c-2 to c+1 may get either answer. Token
completions take their turn with other completions.

Ordering where requests meet
----------------------------

* **Same page on several ports, same cycle.** Each request gets its own
  response and, on ``MISS``, its own completion with its own fault code. The
  block makes one L2 lookup or walk for them. Which of the misses completes
  first is free.
* **Fill against search.** A request to a page that is being filled into the
  L1 in its search cycle sees the fill. It answers ``HIT``, or ``MISS`` with
  one completion. At most one L1 entry ever holds a page.
* **Invalidation against lookups, walks and fills.** Let an invalidation (or
  change of root) be presented in cycle i. Every request presented in a cycle
  after i is translated with the page tables as they were at cycle i or
  later. Requests presented before or in cycle i may complete with the old
  translation, but nothing they found is kept in any cache. An invalidation
  and a fill in the same cycle: the invalidation wins. A one-page
  invalidation removes every cached piece of the large page that covers the
  address, and clears the walk cache.
* **Invalidation against invalidation.** Any number of invalidations may come
  in consecutive cycles. The block may widen one to an invalidation of all
  entries.
* **APB array access against lookups.** An array access takes the macro port
  for one cycle, ahead of lookups. Its order against lookups of the same set
  is free; software writes the arrays only while no translation is in use,
  and invalidates all entries afterwards.
* **Token against stores.** Stores issued before the token request are
  performed before its locked read. A ``STORE`` or ``SS_PUSH`` accepted before
  the token may still be waiting for its translation (it answered ``MISS``),
  so ``dc_drain_req`` stays low until every such store has completed on
  ``agu_cpl_``. A ``STORE`` or ``SS_PUSH`` presented in the same cycle as the
  token, on any port, counts as accepted before it. The core places a
  completed store in its store buffer before ``dc_drain_req`` can rise, which
  is the cycle after the completion at the earliest. Once the token's
  translation and checks are done and every older store has completed,
  ``dc_drain_req`` rises within 30 cycles. Younger stores never hold it.
  Stores issued after the token may be translated while it is in progress;
  their order against the token's write is the data cache's.
* **Return check.** Independent of every other port.

Resets
------

``rst_n`` is registered at the pin and distributed through one more register
stage, so the core domain enters reset two cycles after ``rst_n`` is first
sampled low and leaves it two cycles after ``rst_n`` is first sampled high.
If ``rst_n`` is first sampled high in cycle k, the first request that is
accepted is one presented in cycle k+2, and ``dc_ret_ready`` and the other
ready outputs are first high in cycle k+2.

While the core domain is in reset, invalidations and changes of
``ptw_root`` are ignored (the sweep after reset covers them), and the root
register follows ``ptw_root``, so the first cycle after reset is no change of
root.

While the core domain is in reset:

* no AGU request is accepted or answered; responses and completions of
  earlier requests are lost;
* every ready and valid output of the core domain is low;
* the feedthrough stations hold ``ctrl`` at zero and keep passing data;
* the walker and the data cache must discard their outstanding requests and
  responses, and the data cache releases any lock. They do so before
  ``rst_n`` is released. ``dc_drain_done`` may still be high after reset, so
  the block sees it low before its first ``dc_drain_req``.

After reset the block clears every L2 TLB and walk-cache entry (a sweep of
256 cycles). Requests are accepted during the sweep. They answer ``MISS`` and
complete after it, or ``RETRY`` once the miss queue is full.

``presetn`` is handled the same way in the ``pclk`` domain, two ``pclk``
cycles each way. A reset of the APB domain alone changes no register and no
translation. While the core domain is in reset, an APB access completes with
``pslverr`` high and changes nothing. An access already crossing when the
core reset starts completes either normally or with ``pslverr``, and one that
completes with ``pslverr`` was not performed, except that an ``ARRAY_CMD``
write may already have written its macro word. A read that completes normally
returns the value the register held when the read was performed, before the
reset. Every register write is
idempotent, and after the reset the registers hold their reset values. An
access that reaches the core domain after its reset has ended is performed
normally.

Registers
---------

Bits outside the listed fields read 0 and ignore writes. The registers live
in the core domain. Each APB access crosses into it and
back, so it takes several ``pclk`` cycles. Addresses are byte addresses of
32-bit words; ``paddr[1:0]`` is ignored. An address not listed completes with
``pslverr`` high, reads zero and writes nothing. Writes to read-only fields
are ignored.

``RET_MISMATCH_COUNT`` at 0x28 was added in release 1.2 and is an ordinary
register of the RTL from release 1.3 on. Every address from 0x2C up
completes with ``pslverr``.

======  ==================  ====  ==========  ========================================
offset  name                type  reset       fields
======  ==================  ====  ==========  ========================================
0x00    CTRL                RW    0x00000007  0 ``L2_EN``, 1 ``WC_EN``, 2 ``RET_EN``
0x04    STATUS              RO    0x00000001  0 ``SWEEP_BUSY``
0x08    ERR_LOG             RW1C  0x00000000  0 ``VALID``, 7:4 ``SOURCE``,
                                              11:8 ``WAY``, 19:12 ``SET``,
                                              31 ``OVERFLOW``
0x0C    ERR_COUNT           RW    0x00000000  15:0 count; any write clears it
0x10    ARRAY_SEL           RW    0x00000000  4:0 ``MACRO``, 15:8 ``INDEX``
0x14    ARRAY_WDATA_LO      RW    0x00000000  bits 31:0 of the word to write
0x18    ARRAY_WDATA_HI      RW    0x00000000  bits 63:32 of the word to write
0x1C    ARRAY_CMD           WO    (reads 0)   0 ``READ``, 1 ``WRITE``
0x20    ARRAY_RDATA_LO      RO    0x00000000  bits 31:0 of the last word read
0x24    ARRAY_RDATA_HI      RO    0x00000000  bits 63:32 of the last word read
0x28    RET_MISMATCH_COUNT  RW    0x00000000  15:0 count; any write clears it
======  ==================  ====  ==========  ========================================

* While ``CTRL.L2_EN`` is 0 no lookup reads the L2 TLB and nothing fills it,
  so every L1 miss walks. Invalidations still run their L2 part, and
  ``STATUS.SWEEP_BUSY`` shows their sweeps. ``CTRL.WC_EN`` = 0: the walk cache
  is neither read nor written. ``CTRL.RET_EN`` = 0: ``dc_ret_result_mismatch``
  is 0. A change of ``L2_EN`` or ``WC_EN`` acts as an invalidation of every
  entry.
* ``STATUS.SWEEP_BUSY`` is 1 while an invalidate-all sweep runs.
* ``ERR_LOG`` records the first error after it was cleared. ``SOURCE``: 1 L2
  tag parity, 2 L2 data parity, 3 walk-cache tag parity, 4 walk-cache data
  parity, 5 walker error response. ``WAY`` and ``SET`` locate a parity error
  and are zero for source 5. A further error while ``VALID`` is 1 sets
  ``OVERFLOW``. Writing 1 to bit 0 clears ``VALID``, ``OVERFLOW`` and the
  fields.
* ``ERR_COUNT`` counts every error, saturating at 0xFFFF. Each bad word is
  one error, so a walk-cache way with both words bad counts two (source 3,
  then 4, on consecutive cycles). An L2 lookup that finds n bad ways counts n
  and, on an empty log, records the lowest of them and sets ``OVERFLOW`` when
  n is above 1. A bad L2 word is counted once, however many lookups read it
  before its way is cleared. An L2 way whose tag word is bad counts one error
  (source 1), since its data word is then not checked. Errors from the L2 and
  the walk cache in one cycle on an empty log record the L2 error and set
  ``OVERFLOW``. A clearing
  write in the same cycle as a new error clears the log and records the new
  error; a write of ``ERR_COUNT`` in such a cycle leaves the count of that
  cycle's errors.
* ``RET_MISMATCH_COUNT`` counts the return-check results with
  ``dc_ret_result_mismatch`` = 1, saturating at 0xFFFF. While
  ``CTRL.RET_EN`` is 0 nothing is counted, because the mismatch output is 0.
  A write in the same cycle as a counted result leaves a count of 1, as for
  ``ERR_COUNT``. A core reset clears the count, and an APB reset alone
  does not.
* ``ARRAY_SEL.MACRO``: 0 to 11 the L2 tag word of way 0 to 11, 12 to 23 the
  L2 data word of way 0 to 11, 24 to 27 the walk-cache tag word of way 0 to 3,
  28 to 31 its data word. ``INDEX`` is the set; bit 7 is ignored for the walk
  cache.
* A write of ``ARRAY_CMD`` with ``WRITE`` set writes ``ARRAY_WDATA`` to the
  selected word; with only ``READ`` set it reads the word into
  ``ARRAY_RDATA``. The APB write completes after the macro access. The words
  are raw, parity bit included. A write with neither bit set completes at
  once and accesses nothing.

Memory words
------------

Each 64-bit word carries odd parity in bit 63 over bits 62:0, so an all-zero
or all-one word reads as an error. A parity error in either word of a way
reads as a miss of that way, clears the way's entry and is logged. The L2 tag
word is checked on every lookup, and the L2 data word only where its tag word
is valid with good parity. Walk-cache words are checked only where the way's
valid flop is set. A sweep writes the invalid word, 0x8000000000000000, to
both the tag and the data word of every L2 way in every set.

L2 tag word (256 sets, set = VPN[7:0], VPN = vaddr[47:12]):

=======  ===========================
bits     field
=======  ===========================
27:0     VPN[35:8]
28       valid
30:29    page size (0 4 KB, 1 2 MB, 2 1 GB)
62:31    zero
63       parity
=======  ===========================

L2 data word:

=======  ===========================
bits     field
=======  ===========================
39:0     PPN (physical address [51:12])
40       W
41       SS
42       D
43       A
62:44    zero
63       parity
=======  ===========================

Walk-cache tag word (128 sets; valid bits are flops):

=======  ===================================================
bits     field
=======  ===================================================
35:0     virtual address [47:12] of the level's coverage,
         zero below it
37:36    level of the cached entry (0 PML4, 1 PDPT, 2 PD)
62:38    zero
63       parity
=======  ===================================================

Walk-cache data word:

=======  ===================================================
bits     field
=======  ===================================================
35:0     next table address [47:12]
36       AND of W over the levels down to this one
62:37    zero
63       parity
=======  ===================================================
