Axbridge-TLB specification
==========================

``axbridge_tlb`` translates the data addresses of one x86-class core and
checks its shadow stack. Three lookup ports search an 80-entry fully
associative L1 DTLB in flops each cycle and answer two cycles after the
request. Misses queue in an 8-entry miss queue, look up a 3,072-entry L2 TLB
held in 24 SRAM macros, and walk the page tables over the core's walker link
when the L2 misses, with a 512-entry walk cache of upper-level entries in 8
more macros. A token sequencer performs the shadow-stack token update through
the data cache, a return check compares each shadow-stack pop with its return
address, and two register stations carry the 300-bit L2 cache bus across the
block. An APB slave on a separate clock holds the enables, the error log and
array test access. The block is one flat ASAP7 level at 1.2 GHz, about 80,000
cells and 32 macros.

What is seen at the ports and in the registers is specified in
*Axbridge-TLB interface*, which is the contract for port-level rules.
This note gives the structure, the timing and the floorplan behind it.

Units
-----

=====================  ======================================================
unit                   content
=====================  ======================================================
``lookup_port`` (x3)   request and response registers at the west edge,
                       permission check and status encode after the response
                       register
``l1_dtlb``            ``L1_ENTRIES`` entries in flops, three search ports,
                       one fill port with a fill-to-search bypass,
                       round-robin replacement
``permission_check``   one copy per port and one at the completion stage
``miss_queue``         8 entries of one waiter each, one L2 request a cycle,
                       completion arbiter
``l2_tlb``             12 ways of 256 sets, a tag and a data macro a way,
                       compare and parity beside each way, sweep control
``walk_cache``         4 ways of 128 sets of PML4, PDPT and PD entries
``walk_sequencer``     one walk at a time, splinters 2 MB and 1 GB pages
``token_sequencer``    shadow-stack token update through the data cache
``return_check``       64-bit compare of shadow-stack pop and return address
``feedthrough``        two stations for the L2 cache bus, never clock-gated
``apb_bridge``         APB slave on ``pclk``, handshake into the core domain
``config_regs``        enables, status, error log and array access
wrappers               ``sram_256x64`` (fakeram_256x64), ``sram_128x64``
                       (fakeram7_128x64), ``clock_gate`` (ICGx1),
                       ``sync_bit``
=====================  ======================================================

``L1_ENTRIES`` was planned at 64, and the first synthesis set it to 80 (see
"Outline and bands" below). The other sizes are fixed.

The RTL is frozen at commit ``3edaee9``. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

Pipeline
--------

Cycle t is the cycle in which a request is on its port.

L1 hit and L1 miss with an L2 hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =========================================  ==========================================
cycle  L1 hit                                     L1 miss, L2 hit
=====  =========================================  ==========================================
t      request on the port, registered at the
       end of the cycle
t+1    three searches, hit vectors, PPN and       miss flagged, entry allocated in the miss
       attribute select, response registered      queue
t+2    permission check and status encode,        ``MISS`` on the port, arbitration, L2
       response on the port                       request register
t+3                                               address and enables driven to the 24
                                                  macros
t+4                                               macro read, tag compare and parity check
                                                  beside each way, qualified hit and data
                                                  captured in the channel
t+5                                               masked data OR-reduced per channel, three
                                                  partials to the west band, hit select
t+6                                               completion arbitration, permission check
                                                  per waiter, L1 fill, completion registered
t+7                                               completion on ``agu_cpl_``
=====  =========================================  ==========================================

An L1 hit answers two cycles pin to pin and one cycle from the registered
address. The miss bound counts from t+2, the cycle in which a hit would have
answered, so an uncontended L2 hit must complete by t+9. The plan completes at
t+7 (see `Timing budgets`_ for the use of the two spare cycles).

In the fill cycle each search port also compares its VPN with the fill and
takes the fill's data on a match, and a fill whose VPN is already present
updates that entry. At most one L1 entry ever matches a VPN, and the RTL
asserts it.

The L1 fill port goes to a walk result first. An L2 hit whose result arrives
in a cycle in which a walk result waits for its L1 fill is not filled into the
L1, and its waiters complete as usual. This keeps a stream of L2 hits from
holding up the next walk, which starts only once the previous walk's result
has filled the L1 and been handed to the L2 (see `Memories`_).

Three translations a cycle are sustained while all three ports hit. The
testbench measures this in its workload run.

Miss queue and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``MISS`` takes a miss-queue entry of its own, holding one waiter (port,
tag, type and the page offset). Up to three entries are allocated a cycle, in
port order, and a request that finds no free entry answers ``RETRY``. A token
that hits the L1 answers ``MISS`` but takes no entry, because its translation
goes straight to the token sequencer.

Entries of one VPN share the L2 lookup or walk of the first of them, the
primary entry, and take its result. A request may join a primary entry only if
its lookup or walk is not marked no-fill (see `Invalidation`_). The miss queue
sends one L2 request a cycle, and L2 lookups of other entries go on while a
walk runs.

One completion leaves a cycle. The arbiter chooses among the entries whose
result is ready and the token sequencer, oldest first by allocation. The
permission check at the completion stage applies the type of each waiter to the
shared attributes, so waiters of one page can get different fault codes. An
entry is freed in the cycle its completion is sent.

Walk
~~~~

The walk cache is read only on an L2 miss, or on any L1 miss while
``CTRL.L2_EN`` is 0. The steps of a walk are:

#. The primary entry's VPN goes to the walk sequencer in the east band, one
   cycle for the crossing.
#. The walk cache is probed for the deepest cached level, PD first, then PDPT,
   then PML4, one probe of four ways a level.
#. The remaining levels are read over the walker link, one 64-bit entry a
   request, at the addresses of *Axbridge-TLB interface*, section
   "Translation".
#. The leaf is splintered to the 4 KB frame of the requested VPN, and W and SS
   are formed (below).
#. The result crosses back to the west band in one cycle, fills the L2 and the
   L1, and completes all its waiters through the arbiter as an L2 result does.

The write permission and the shadow-stack attribute are formed over the whole
walk:

* W is the AND of W over every level read, the walk-cache levels included.
* SS is leaf W = 0 and leaf D = 1, with W = 1 at every upper level.
* A and D are the leaf's.

The L1 entry and the L2 data word keep W, SS, D and A. The walk-cache data word
keeps the AND of W down to its level, so a walk that starts from the walk
cache still forms W and SS over all levels.

Each present upper-level entry read over the link fills the walk cache as it
returns, whatever the walk ends with, unless ``CTRL.WC_EN`` is 0 or an
invalidation other than an ``ASSIST`` removal came during the walk. The entry
that ends a walk with a fault (P = 0, ``ADDR[51:48]`` not zero, or a walker
error) is never filled. A walk that ends with ``NOT_PRESENT`` or
``WALK_ERROR``, or whose leaf gives any of its waiters ``ASSIST`` (D = 0 with
a ``STORE`` waiting, say), fills neither the L1 nor the L2. The same holds
for a leaf with A = 0 whose waiters all fault ahead of ``ASSIST``.

Token update
~~~~~~~~~~~~

The sequence follows the state order of the XiangShan atomics unit
(*XiangShan AtomicsUnit*, main state machine): translate, check, wait for the
store buffer, request the data cache, take the response with a replay on a
miss, and finish. We differ from it in two places. The drain starts only once
translation and checks have passed, so a faulting token never stalls the store
buffer. Where that unit hands the whole operation to the data cache, we issue
a locked read and a separate releasing write.

==============  ==============================================================
state           action
==============  ==============================================================
``TRANSLATE``   the L1 hit of t+1, or a miss-queue entry, gives the translation
``CHECK``       permission check with the token's type, then alignment
``DRAIN``       four-phase ``dc_drain_`` handshake
``READ``        locked read on ``dc_req_``, held until accepted
``WAIT``        response, back to ``READ`` on ``miss``
``COMPARE``     data against the expected token
``RELEASE``     releasing write, the updated token on a match, else the data
``COMPLETE``    completion through the arbiter
==============  ==============================================================

A fault in ``CHECK`` goes straight to ``COMPLETE``. Besides the ``RETRY`` of the
interface for a second token, a token answers ``RETRY`` when it misses the L1
and no miss-queue entry is free.

Memories
--------

The L1 entry is held in flops:

==========  =====  ==========================================================
field       bits   meaning
==========  =====  ==========================================================
valid       1      reset even where the entry registers are clock-gated
VPN         36     virtual address [47:12] of the 4 KB piece
page size   2      page the piece came from (0 4 KB, 1 2 MB, 2 1 GB)
PPN         40     physical address [51:12]
W, SS       2      cumulative write permission, shadow-stack page
D, A        2      leaf dirty and accessed bits
==========  =====  ==========================================================

That is 83 bits an entry. The bit layouts of the L2 tag and data words and of
the walk-cache words are in *Axbridge-TLB interface*, section "Memory words".

The L2 set is VPN[7:0]. A lookup reads all 24 macros of one set at once and
compares each way beside its macros. The walk-cache set is the low seven
bits of the region that an entry covers: VA[27:21] for PD entries, VA[36:30]
for PDPT entries and VA[45:39] for PML4 entries. The walk cache's
valid bits are 512 flops.

Every macro word carries odd parity in bit 63, so all-zero and all-one words
read as errors. Parity is checked beside the macros in the read cycle:

* The tag words of all ways are checked whenever their set is read.
* The data word is checked only where its tag word is valid with good parity.
* In the walk cache, both words are checked only where the valid flop is set.

A parity error reads as a miss of that way. In the L2 the way is scrubbed,
which writes the invalid word into both its macros, and in the walk cache its
valid flop is cleared. Each bad word is logged in ``ERR_LOG`` and counted in
``ERR_COUNT`` once. An L2 lookup reports every bad way it finds, less those
of its set that wait for their scrub or were scrubbed after the lookup read
them, since lookups issued before a scrub's write read its words again. An L2
way whose tag word is bad counts once, because its data word is not checked.
The scrubs wait in a queue of four sets, and a set already queued takes the
new bad ways into its entry. Lookups are held while a scrub waits, and at most
three more are then in flight, so the queue never overflows.

Each macro has one port. Its users take it in the order: invalidation or
sweep, parity scrub, APB array access, lookup, fill. A fill held for 16 cycles
goes ahead of lookups and array accesses, so that a stream of L2 hits cannot
hold up the next walk. An array access takes the port for one cycle. The miss
queue hands an L2 fill over in one cycle, or waits while the L2 still holds
the previous one. The L2 reads the fill's set again and chooses the way from
that read, into an invalid way of the set if there is one, otherwise into a
round-robin victim, whose pointer moves at each fill into a full set. The tag
and data macros of that way are written in one cycle, at the earliest four
cycles after the read. A macro write issued from the read until the fill's
write, to any set, makes the read stale and the set is read again, and an
invalidation drops a held fill. Fills whose lookups overlapped thus still go
to different invalid ways, and a fill after a walk's completion never delays
an L2 hit. Which way is replaced is otherwise free, and the testbench must not
depend on it.

Invalidation
------------

An invalidation is a ``ptw_inv_valid`` cycle, a change of ``ptw_root``, a
change of ``CTRL.L2_EN`` or ``CTRL.WC_EN``, or the internal removal of a page
that gave ``ASSIST`` (below). Let it be presented in cycle i.

* i: the ``ptw_`` inputs are registered at the pins. A root change is found by
  comparing the registered root with the value one cycle older.
* i+1: the L1 clears the matching entries, comparing each entry's VPN above
  its page size, so all pieces of a large page go. Invalidate-all, root
  change and enable change clear all valid bits. The walk-cache valid bits
  are cleared, except by the removal of a page that gave ``ASSIST``, which
  neither clears the walk cache nor stops walks in flight from filling it.
  All L2 lookups and walks in flight are marked no-fill, with the miss-queue
  entries that wait on it, and new L2 lookups are held. An entry whose L2
  lookup has missed and whose walk has not started is not in flight. It is
  not marked, its walk reads the tables after the invalidation, and later
  requests may share it.
* from i+2: the L2 part runs on the macro port at first priority, as a
  one-page invalidation or as a sweep.

Requests presented in i may still hit the old L1 entry, which the interface
allows. Requests presented from i+1 on search a cleared L1.

Marked lookups and walks still complete their waiters, with the old
translation if they read it before cycle i+1, but they write nothing into the
L1 or L2, and nothing into the walk cache unless the marks came from an
``ASSIST`` removal. A fill in the cycle that the marks are set is dropped,
so an invalidation wins over a fill in the same cycle.

No sharing of a marked result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request presented after the invalidation never shares a lookup, walk or
result marked no-fill. If the only entry of its VPN is marked, it becomes a new
primary entry and starts a new L2 lookup, which waits for the hold below. Later
requests to that page share the new primary entry. The marked entry and the
new one can complete in either order.

One-page invalidation and the L2 hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-page invalidation reads the set, compares all twelve tags under their
page size in the channels, and writes an invalid tag word with correct parity
to each matching way. L2 lookups are held from i+1 until the cycle after that
write, because a lookup in between would read the old tag and refill the L1.
Held lookups stay in the miss queue.

The invalidation becomes a full sweep when any of these holds:

* it is an invalidate-all, a root change or an enable change
* a second invalidation of any kind arrives while the hold is on
* the sticky split flag is set

The split flag is set by any L2 fill of a piece of a 2 MB or 1 GB page and is
cleared when a sweep completes. A sweep writes the invalid word into both the
tag and the data macro of all ways of one set a cycle, 256 cycles in all, and
holds L2 lookups until it ends. An invalidation that arrives during a sweep
clears the L1 and sets its marks, but does not restart the sweep, because
nothing can fill the L2 while lookups are held and walks in flight are marked.

While ``CTRL.L2_EN`` is 0 no lookup reads the L2 and nothing fills it.
Invalidations still run their L2 part, as one-page invalidations or sweeps,
and ``STATUS.SWEEP_BUSY`` shows their sweeps.

ASSIST from a cached translation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``STORE`` that finds a cached translation with D = 0 gets ``ASSIST``. The
page is then removed as by a one-page invalidation raised inside the block,
with the same marks, hold and widening:

* On an L1 hit, the entry is cleared at the end of t+2 through the registered
  hit vector, and the L2 part starts in t+2.
* On an L2 hit, the result is sent to the L1 as a fill, like that of any L2
  hit. The removal starts in the cycle in which the completion leaves, which
  is its cycle i+1 in section "Invalidation" above: the L1 drops that fill if
  it has not been written yet, or else clears the entry, and the L2 part then
  gives the way an invalid tag word.

Unlike other invalidations, the removal neither clears the walk cache nor stops
walks in flight from filling it. The core changes only the leaf's D bit before
the replay, so the upper-level entries stay valid.

A request presented in the cycle of the ``ASSIST`` response or completion, or
later, never finds the old entry in the L1 or L2. The core's replay, after it
has set D, therefore walks and sees the new leaf. Other faulting translations
stay cached.

Faults
------

The fault codes and their priority are those of *Axbridge-TLB interface*,
section "Permission and fault priority". They are applied in three places:

* The port copies of ``permission_check`` in t+2 check translations found in
  the L1. A cached translation never carries ``NOT_PRESENT`` or
  ``WALK_ERROR``, because a walk that ends with either fills neither the L1
  nor the L2.
* The completion-stage copy checks L2 and walk results for each waiter with
  its type.
* The token sequencer adds ``ALIGN`` after the permission check and
  ``TOKEN_MISMATCH`` after the compare.

A write of any kind to a page with W = 0 never gets the dirty assist, because
the shadow-stack and write rules come ahead of ``ASSIST``. The assist would
otherwise let the core set D and turn a read-only page into a shadow-stack
page.

Resets
------

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. The neighbours deliver each reset already synchronized to its clock.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` is registered at the pin and distributed through one further stage
of registers, one copy per region (west band, each channel, north band, east
band, south band). All flops of the core domain therefore see the reset
exactly two cycles after the pin, and the sweep counter, the miss queue and
the ports leave reset in the same cycle. Both stages are timed paths, with the
input budget of `Constraints`_. ``presetn`` is handled the same way on
``pclk``. The cycle-level timing at the ports is in *Axbridge-TLB interface*,
section "Resets".

Core domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~

What the ports do in a core reset is given in *Axbridge-TLB interface*,
section "Resets". Inside the block, while the core domain is in reset:

* The miss queue, walk sequencer and token sequencer return to idle, the L1
  and walk-cache valid bits clear, and the registers take their reset values.
* Invalidations and root changes are ignored, since the sweep that follows
  covers them. The root register keeps loading ``ptw_root``, so the first
  cycle after reset sees no change of root.
* An APB access that was already crossing when the reset started may complete
  normally or with ``pslverr``. The registers hold their reset values
  afterwards in either case. The core half of the bridge leaves reset not
  ready and stays so until it sees the request low, so a request raised
  before the reset is never performed twice. The APB half completes the
  access normally if the acknowledge reaches it, with the word the
  acknowledge was raised with, and otherwise with ``pslverr`` once it has
  seen the core half not ready for four ``pclk`` samples.

The macros keep their words through reset. In the first cycle after reset the
block starts a sweep of all 256 L2 sets, and lookups wait in the miss queue
until it ends. Because parity is odd, a macro that powers up or is simulated
at all zeros or all ones cannot hit.

The walker and the data cache must act on the same reset. While ``rst_n`` is
asserted, the walker discards its outstanding requests and responses, and the
data cache discards its outstanding requests and responses and releases any
lock it holds for the block. Both finish before ``rst_n`` is released.
Without this, a walker response held over the reset would answer the first new
walk, and a lock taken before the reset would never see its releasing write.

APB domain reset alone
~~~~~~~~~~~~~~~~~~~~~~

The enables, the error log and the array registers live in the core domain,
so an APB reset alone changes no register and no translation. The core half
of an access that was crossing at the time completes its handshake and
performs the access in full or not at all. After the reset the bridge waits for
the acknowledge to fall before it starts another access.

Clocks and modes
----------------

``clk`` is 833.33 ps. The core clock runs at 3:2 to the 800 MHz LPDDR5X
controller clock, so the two clocks share an edge every 2.5 ns (three
``clk`` cycles, two controller cycles) and fabric crossings elsewhere in the
core stay synchronous. The block has no port on the 800 MHz clock. ``pclk`` is
10 ns and asynchronous to ``clk``. All cells run on ``clk`` except the APB
bridge's half on ``pclk``.

======  ======================  =================  ===========================
mode    ``clk``                 ``pclk``           settings
======  ======================  =================  ===========================
func    833.33 ps               10 ns, unrelated   ``scan_en`` = 0
shift   10 ns                   10 ns              ``scan_en`` = 1
======  ======================  =================  ===========================

Register requests and data cross between the domains through a four-phase
request and acknowledge handshake of two-flop synchronizers, with the address
and data held in the sending domain until the acknowledge is seen. The core
half writes the read data and error flag only in the cycle it raises the
acknowledge, and a core reset leaves them alone. An acknowledge that is still
crossing when a core reset clears it is therefore sampled with the word it was
raised with, and a read cut by the reset returns the value from before the
reset.

Constraints
-----------

Timing is signed off at SS (0.63 V, 100 C) with OCV, and hold also at FF. Clock
uncertainty is 25 ps for setup and 10 ps for hold on both clocks in both
modes. Cells and nets carry a 5% derate early and late. The two SRAM views are
typical-only, so their delays carry 10%.

Port budgets count from the mean arrival of the port's clock at the block's
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 4 fF, in both modes.

===========================  ===================  =====  ======  ======
interface                    ports                clock  input   output
===========================  ===================  =====  ======  ======
AGU lookup and completions   ``agu*``             clk    300 ps  330 ps
data cache                   ``dc_*``             clk    375 ps  375 ps
walker and paging control    ``ptw_*``            clk    450 ps  450 ps
feedthrough                  ``ft_*``             clk    300 ps  300 ps
core reset                   ``rst_n``            clk    300 ps
APB                          ``apb_*``            pclk   4 ns    4 ns
APB reset                    ``presetn``          pclk   4 ns
core scan chains (func)      ``scan_*[14:0]``     clk    300 ps  300 ps
``pclk`` scan chain (func)   ``scan_*[15]``       pclk   4 ns    4 ns
===========================  ===================  =====  ======  ======

Minimum delays are 0 throughout. ``rst_n`` takes the AGU input budget because
it comes from the core's reset synchronizer on the same clock. In shift mode
the scan ports and the functional ports get 4 ns against a 10 ns clock.

Each clock crossing is bounded to one ``clk`` period (833.33 ps) without clock
latency, with hold not checked. The bound keeps the held words settled well
before the synchronized request that qualifies them can be seen, which takes
at least two cycles of the receiving clock.

Floorplan
---------

Outline and bands
~~~~~~~~~~~~~~~~~

The core is a rectangle at 62% utilization, macros included, and 1.2:1 wide.

=========================================  ===================================
item                                       value
=========================================  ===================================
``sram_256x64`` (kit LEF)                  16.72 x 42.0 um, 702.24 um2
24 of them                                 16,853.8 um2
``sram_128x64`` (kit LEF)                  16.72 x 21.6 um, 361.15 um2
8 of them                                  2,889.2 um2
macros                                     19,743.0 um2
cells, 80,000 at 0.111 um2 (estimate)      8,900 um2
sum                                        28,643 um2
core at 62%                                46,198 um2
1.2:1                                      235.5 x 196.2 um, taken as
                                           236 x 196 um (61.9%)
=========================================  ===================================

Each further 10,000 cells adds about 1,800 um2 of core and 4.5 um of width.
The first synthesis measured the counts below (runs/, trial synthesis and
run I1). Each L1 entry adds about 570 cells, so the planned 80,000 would
need about 103 entries, which lies outside the range of 24 to 80. We chose
``L1_ENTRIES`` = 80, the allowed value nearest the estimate, and the core
grew to 242.0 x 201.7 um at 62%.

=================================  =====================  =====================
synthesis                          ``L1_ENTRIES`` = 64    ``L1_ENTRIES`` = 80
=================================  =====================  =====================
cells                              57,472                 67,622
flops                              12,643                 14,288
SLVT share                         5.7%                   6.0%
cells after placement              (not taken)            78,008
=================================  =====================  =====================

The 64-entry count comes from the trial synthesis of the working RTL before
it was committed, the 80-entry one from run I1. Scan, clock tree, hold
buffers and fill add the rest in layout (89,501 cells routed in release 1.0).
Release 1.1 routes 81,553 cells from the same netlist (run R8).

From west to east the core holds:

==========================  ==========  ======================================
region                      width       content
==========================  ==========  ======================================
west band                   57 um       lookup ports, L1 DTLB, permission
                                        checks, miss queue, L2 request and
                                        result logic
macro field                 142.3 um    six columns of four ``sram_256x64``
                                        and three logic channels of 14 um
walk-cache column           16.7 um     eight ``sram_128x64``
east band                   20 um       walk sequencer, walker pins
==========================  ==========  ======================================

The widths sum to 236 um. From north to south the field is a 14 um north band
(data-cache interface, token sequencer, return check, feedthrough station 1),
168 um of macros (four of 42 um a column) and a 14 um south band (feedthrough
station 2, APB bridge, configuration registers, reset stages, clock, reset and
scan pins). The walk-cache column is 172.8 um tall and reaches 2.4 um into
each band at the east end.

The west band is set by the L1 array. Its 5,312 flops and about 20,000 search
and select cells come to about 3,200 um2 (estimate). Centred on the AGU pins
within the middle 100 um of the edge, at 62% local density, that is about
52 um deep, and the port registers at the edge add about 5 um. The remaining
area of the band holds the miss queue and leaves room for SLVT upsizing on the
lookup path.

Macro columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

All pins of both macros are on the macro's left edge on M4. The columns
are paired around a logic channel, the western column of a pair mirrored so
that both columns face the channel. Each column holds two ways with the tag
macro above the data macro, and each channel holds the compare, parity,
capture and masking logic of the four ways beside it. Columns 2 and 3, and 4
and 5, stand back to back without pins between them, and that gap is blocked
to placement.

Each column's way registers, and every cell that reads only that column's
macros, are fenced in a 3.24 um strip along the column's pin edge. The middle
7.6 um of each channel is left to the rest of the logic. Without the strips
the placer drew the four western ways to the middle channel, and their read
data crossed two columns on M6 (run R5).

The channels are 14 um, which gives 291 M5 tracks. The address, write data
and enables of a channel's eight macros (about 90 bits) and the local capture
wiring take about 150 of them, which leaves room for the M5 power straps. A
channel below 14 um would also leave rows too short for tap cells beside the
macros.

The walk-cache column stands beside the east band, mirrored so that its pins
face the walk sequencer.

Pins and layers
~~~~~~~~~~~~~~~

The AGU ports and completions lie within the middle 100 um of the west edge,
with the L1 array centred on them. The feedthrough pins lie over the middle
column pair (columns 3 and 4 with channel 2), each ``ft_in_`` bit straight
above its ``ft_out_`` bit. They take every second M7 track in groups between
the power grid's M7 shapes, 46.1 um in all. Counts, layers and positions of
all groups are in *Axbridge-TLB integration notes* and *Axbridge-TLB bus plan*.

Signals use M1 to M7, and M8 and M9 carry power only. The feedthrough runs on
M7 over the middle column pair. The run between the two stations has no
repeater, since a repeater could stand only in the middle channel and every
bit over a column would jog to it on M6. Each bit's station flops and the
driver of its run stand under its pins, and the run keeps to the M7 track
above them. The L2 address and read-data buses use M4 at
the macro pins, M5 in the channels and M6 across the field. The macros obstruct
M1 to M4.

Power grid
~~~~~~~~~~

* M1 and M2 rails along the cell rows.
* M5 straps over the cells and the macros (5.4 um pitch), joining the macros'
  M4 supply pins, with via stacks to M8 over the cells.
* M6 (10.8 um) and M7 (10.8 um) straps over every macro column and the
  walk-cache column. Over the middle column pair the M7 straps are centred on
  every second M5 strap pair, so that they and the stacks fall between groups
  of feedthrough bits.
* An M8 and M9 mesh at a 5.4 um pitch, fed at the bumps.

The block is fed on its M9 straps at a bump grid of 50 um per rail, each bump
modelled as its pad area rather than a point, since M9 is thin enough that the
pad width counts. The grid is stated in *Axbridge-TLB integration notes*.

The static drop is held to 3% of the supply on each rail (VDD drop and VSS
rise each), which is 21 mV at the 0.7 V typical corner where it is analysed.
The power is the workload run's activity plus 1.6 mW per ``sram_256x64`` and
0.9 mW per ``sram_128x64``. The 24 L2 macros draw 38.4 mW over a field of about
0.024 mm2, which with the channel logic is about 1.6 W/mm2. The block is one
level fed straight from the bumps, so the whole 3% belongs to it, counted from
the bump. Drop in the package and bumps is the chip's.

We plan the 21 mV as follows (estimate, to be replaced by the IR run):

======================================  ============
part of the grid                        drop
======================================  ============
M9 and M8 mesh from the pads            8 mV
M7 and M6 straps over the field         5 mV
M5 straps and vias down to M2           4 mV
M1 and M2 rails                         3 mV
margin                                  1 mV
======================================  ============

The review found that a grid at this density with 50 um bumps and straps on
M7 to M9 reads 2.9%, and that an M5-only lower grid adds about 1%. The M6 and
M7 straps over the field close that gap (DR-11). The mesh went to a 5.4 um
pitch after the first routed grid read 3.18% on VSS in the east band, which
lies 30 to 47 um from the last VSS bump column (run R4).

Clock tree
----------

One tree is built from ``clk`` on the south edge. The 32 macro clock pins hang
on the register tree, because a separate macro tree arrives early and costs
hold buffers at the macros' 50 ps hold. Each macro's clock tap is taken 90
ps (at SS) ahead of the nearest free register leaf or of the earliest register
that drives the macro, whichever comes first, which covers most of that hold. Registers at ports must
arrive within 41.7 ps (5% of the period) of the mean arrival, since the port
budgets count from the mean. Station 1 of the feedthrough is fed about 50 ps
ahead of its own leaves, so that the north pins, whose minimum input delay is
0, need few hold buffers; it stays inside the 41.7 ps.

The L1 entries are clock-gated through ``clock_gate``, whose test enable is
``scan_en``; release 1.3 adds the gates below. The L1 valid bits are outside
the gated groups. The feedthrough stations are never clock-gated, because a
station gated on ``ctrl`` would hold old data while ``ctrl`` is idle and break
the two-cycle latency. Macro chip enables are forced low while ``scan_en`` is
high.

``pclk`` has a small tree in the south band.

Clock gating (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 brings the standard-cell power of the workload run to at most
36.45 mW, 10% below release 1.0's 40.50 mW, and the routed hold cells to at
most 3,000, without giving away a margin of release 1.1 or 1.2.

*Where the power is.* Run R15 laid out the RTL of release 1.3 before this
plan (the release 1.2 ECO and the bench fix in the RTL) with the release 1.1
flow: 38.59 mW, of which the clock network 6.30 mW, the registers 14.33 mW
and other logic 17.95 mW. Read by instance from sign-off's power report of
that run, and as *Run R8: cells, standard-cell power and global-route
overflow* found for release 1.1:

=====================================================  ======  =======
register group, clocked every cycle in the workload     flops   mW
=====================================================  ======  =======
L2 ways' write-data registers (``tag_wdata``,           1,536   2.26
``data_wdata``)
L2 ways' captured data words (``data_q``)               552     0.80
feedthrough stations (data, ECC, control)               600     1.66
registers with an enable that synthesis can gate        2,102   2.4 of
(eight bits or more, trial T7b of run R8)                       about 3
=====================================================  ======  =======

In T7b the enables that synthesis gated took 2.4 mW off the registers and
added 0.5 mW to the clock network for 273 gates and the trees behind them.

*Gates in the RTL.* Each is a ``clock_gate`` (``ICGx1_ASAP7_75t_R``):

===========================================  =====  ======================================
registers                                    gates  enable
===========================================  =====  ======================================
``u_l2_tlb.way[w].tag_wdata`` (64 each)      12     ``wdata_load``
``u_l2_tlb.way[w].data_wdata`` (64 each)     12     ``wdata_load``
``u_l2_tlb.way[w].data_q`` (46 each)         12     ``capture_lookup_read | hit_q | rst``
``u_l1_dtlb.entry[k]`` (80 entries, from     80     ``write_entry[k]``
release 1.0)
===========================================  =====  ======================================

``wdata_load`` is ``sweep_active | page_write | scrub_pending | fill_way_valid |
(arr_valid & arr_write)``, where ``fill_way_valid`` marks the cycle after a
held fill's set read has chosen its way. The arbiter issues a write to a way only in a
cycle in which one of these holds, and a macro reads its write-data register
only in the cycle its registered write enable is high, so the registers load
the issued word in every cycle that can write, in every way, and what they
hold in other cycles is never used. The macro pins then see old write data
in cycles without a write, which no port shows. ``capture_lookup_read`` is
``read_op == OP_LOOKUP``. ``data_q`` is zero whenever ``hit_q`` is low,
since both load in one cycle and ``data_q`` takes a non-zero word only with
a hit; outside a lookup read and the cycle after a hit both would load zero,
so the gate opens only then. ``rst`` in the enable opens the gate during
reset, which clears ``data_q`` from its power-up value by the second reset
edge. Both enables come from registers through at most five gate levels
(the longest from ``array_macro`` through ``arr_valid``), because a gate's
clock pin is clocked ahead of its registers by the gate and the tree below
it, which the enable's setup loses: 113 to 140 ps at SS and 61 to 77 ps at FF
on trial T14a of *Run R16: clock gating*. Per-way enables from the
arbiter's issue decode would leave about 17 ps of setup before that lead (run
R15) and are not used.

*Left to synthesis.* Registers that share an enable of eight bits or more
get a gate in place of their hold multiplexer, as in T7b: the miss-queue
entries, the walk cache and walk sequencer, the token sequencer, the APB
bridge, the configuration registers and the return check. Synthesis ties
their test enable low; the scan swap after the floorplan joins it to
``scan_en``.

*Not gated.* The feedthrough stations stay clocked every cycle: *Axbridge-TLB
interface*, section "Feedthrough", makes ``ft_out_*`` in cycle t+2 equal
``ft_in_*`` in cycle t in every cycle, whatever ``ctrl`` holds, so a station
gated on a valid bit would break the outputs' stated value. The L1 valid
bits, the ways' ``hit_q``, ``free_q`` and error bits, the pipeline's operation
registers and the port registers stay on the free clock.

*Test enable and shift.* Every gate's test enable is ``scan_en``: the RTL
gates through the wrapper's ``test_enable``, the inferred ones by the scan
swap. With ``scan_en`` high each gate passes every edge, so shift clocks
every flop whatever the enables hold, and capture clocks them by their
enables. In shift mode the constraints hold ``scan_en`` at 1 by case
analysis; OpenROAD then passes no edge through a gate whose test enable is
constant 1 and leaves the gated registers untimed in its own shift-mode
reports, while sign-off times them. In ``func`` the constraints hold
``scan_en`` at 0; the scan flops' hold check at their scan input does not
depend on the scan enable, so the chain links into gated registers are timed
and repaired there.

*In the tree.* Placement puts each gate among its registers. The tree builder
takes each gate's clock pin as a sink of the free tree and builds a subtree
on its output, so a gate sits one level above the leaf buffers of its
registers. Each gate's enable is timed for setup and hold against the gate's
own clock pin in both modes at SS and FF; its hold has the lead of the gate
over the enable's launching registers in hand. The buffers of each gate's
own tree are moved to LVT once the tree is built: 389 gates with a tree each
took the clock network's cell leakage at SS from 314 to 524 uW in SLVT. The
macro clock lead (section "Clock tree") counts from the earliest register
that drives the macro as well as from the nearest free leaf, since the ways'
write-data registers behind gates came within 10 to 20 ps of their macros'
edge at FF and took about 1,150 hold cells with a lead of 60 ps from the leaf
alone.

*Station 1.* The station rule of the clock tree (*Run R8: hold cells and the
clock plan*) feeds station 1's leaf buffers from higher up the tree, but each
leaf goes up only as far as keeps it at most 28 ps ahead of the mean arrival
of all registers at SS, the gated ones included, which is the mean that the
port budgets and the 41.7 ps port skew count from. The lead of 50 ps is the
most it takes. In T7c, with an 80 ps slew aim, the rule bounded only the lead
and station 1 came to -45.0 ps from the mean; release 1.1 ended at -38.0 ps
with the bound. Port skew is judged after the clock tree of each trial by the
project's clock report and by sign-off's clock check.

Scan
----

Every flop except the synchronizers' first stages is replaced by a scan flop
after the floorplan and stitched by location after the first global placement.
There are 16 chains of at most 1,000 flops. Chains 0 to 14 hold the ``clk``
flops and chain 15 the ``pclk`` flops, so no chain mixes the clocks and no
chain ends on a synchronizer's first stage. The RTL declares ``scan_in`` and
``scan_out`` and ties ``scan_out`` low.

We count about 10,000 flops at ``L1_ENTRIES`` = 64 (estimate), of which the L1
holds 5,312 and the feedthrough 600. That is about 670 a core chain, and about
760 at ``L1_ENTRIES`` = 80. ``scan_en`` gets a buffer tree.

Timing budgets
--------------

The figures below are hand estimates from the kit's SS Liberty (at 20 ps input
slew, INVx2 21 ps, NAND2xp5 20 ps, XOR2xp5 32 ps, AO22x1 39 ps, DFFHQNx1
clock to output 71 ps in LVT, SLVT about 17% faster), raised for real loads.
The macro figures rest on the typical-only views. Placed timing at SS replaces
them.

Lookup cycle (DR-7)
~~~~~~~~~~~~~~~~~~~

The cycle runs from a port register through ``l1_dtlb`` to the response
register. The time available is 833.33 ps less 25 ps of uncertainty, 808 ps.

=================================================================  ======
step, LVT                                                          ps
=================================================================  ======
port register, clock to output under the VPN fan-out               85
VPN fan-out to 64 entries, four buffer levels over about 60 um     140
XOR compare and 37-input AND                                       135
hit line to the 76 select bits                                     70
64:1 one-hot select of PPN and attributes                          160
wire to the response register, setup                               45
sum                                                                635
5% derate                                                          32
margin against 808 ps                                              141
=================================================================  ======

The review's 913 ps included the permission check and status encode, which now
sit in t+2. SLVT on the search and select (about 16,000 cells, 20% of the
planned count and within the 28% limit) would bring the sum to about 540 ps.
We use it only where placed timing asks for it.

In t+2 the response register drives the permission check and status encode
straight to the port. With the 330 ps output budget, 478 ps remain after the
uncertainty, and about 318 ps of them are left for the check and encode after
the clock to output, the drive to the pin and the derate.

Convergence cycle (DR-10)
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle runs from the capture registers in the channels to the result
register in the west band, up to about 130 um from channel 3.

=================================================================  ======
step                                                               ps
=================================================================  ======
capture register, clock to output                                  75
mask by the qualified hit, OR of four ways in the channel          90
run to the west band on M6, repeated, about 1.7 ps/um              220
OR of three partials, hit select, result mux                       100
setup                                                              25
sum                                                                510
5% derate                                                          26
margin against 808 ps                                              272
=================================================================  ======

Parity no longer appears here. Both words are checked in t+4 beside the
macros, where the macro's 218 ps clock to output (240 ps with the 10% derate),
a 64-bit parity tree of six XOR levels (about 240 ps, in parallel with the tag
compare), the qualified hit and setup come to about 575 ps, with about 230 ps
to spare. The review's 820 ps for this cycle included a 49-bit parity tree.

The address cycle t+3 runs from the L2 request register across the same
distance to the macro pins, with the macro's 50 ps setup (55 ps derated), and
comes to about 430 ps.

Latency margin
~~~~~~~~~~~~~~

An uncontended L2 hit completes at t+7 against the bound of t+9. The two spare
cycles allow a retiming register on the address run (t+3) and one on the
partials' run (t+5) if placed timing needs them. Each added stage moves the
completion one cycle later and must be reflected in the latency test, which
checks the bound.

Protocol models
---------------

The token exchange with the store buffer and the data cache, and the miss,
fill and invalidation pipeline, are model-checked in Murphi before their RTL
is written, at the smallest size at which requests collide. The models, what
they leave out, what they found and what had to be decided are described in
*Axbridge-TLB protocol models*. Each counterexample becomes a directed test.
