=====================================
Lashio-SRP Interface Specification
=====================================

1. Overview
===========

Lashio-SRP accepts one resolution request per cycle on a valid/ready port,
looks up the active candidate path of a segment-routing policy, resolves up
to eight segment identifiers (SIDs) of that path into MPLS labels, and
returns one 200-bit result per accepted request, in order, on a bus that is
never back-pressured. All tables are filled through an asynchronous
request/acknowledge register port. This document gives everything that can
be seen at the ports of ``lashio_srp`` and of its partition ``srp_lane``,
fully enough to verify the block from its ports.

Bit ranges are written MSB first. All widths are in bits. Addresses on the
register port are 64-bit word addresses.

2. Clocks and resets
====================

The block has two clock domains and one reset for each. Both resets are
active low and asynchronous at the pins. Each is synchronized in its own
domain for assertion and release.

The clocks and resets are listed in the following table.

==============  =========  =========  ===============================================
Signal          Period     Domain     Function
==============  =========  =========  ===============================================
``clk``         0.8 ns     core       request path, tables, lanes, results
``reg_clk``     5.0 ns     port       register port handshake, asynchronous to clk
``rst_n``       --         core       core reset, active low
``reg_rst_n``   --         port       register port reset, active low
==============  =========  =========  ===============================================

The ``reg_clk`` period can be 5.0 ns or longer, and ``reg_clk`` can stop
while no register access is open. The port also needs its period to be
more than twice the ``clk`` period, because after a port reset it reads
the core's busy level two ``reg_clk`` edges after that level can rise
(section 2.2). Every period of 5.0 ns or longer meets this.

2.1 Core reset
--------------

``rst_n`` passes through a two-stage synchronizer. Its output clears
``req_ready`` at the next rising edge of ``clk``, and one cycle later the
rest of the core is held in reset. With ``rst_n`` falling between edges
``n-1`` and ``n``, ``req_ready`` is low after edge ``n+2`` (after ``n+3`` when
the first stage misses edge ``n``). A request accepted at edge ``n+2`` or
earlier enters logic that is not yet in reset, so no transfer is ever
accepted by logic in reset.

While the core is in reset:

* ``req_ready`` and ``res_valid`` are low and ``res_data`` is zero.
* Requests and table writes in flight are discarded. No result is returned
  for them.
* The lanes receive no command.
* Table contents and the staging registers of wide entries are kept.
* Status counters and the error-injection register are cleared.
* A register access that is not yet acknowledged is acknowledged after
  the reset ends. It takes effect before the reset, after it, or both, so
  an ERR_INJECT write or a counter read can take effect before the reset
  clears that register (section 6.4).

``rst_n`` must stay low for at least two rising edges of ``clk``. The lanes
are reset one cycle after the rest of the core, so after a one-cycle pulse
each lane can still return one lookup that was in flight, and its error
events are counted after the counters were cleared.

After ``rst_n`` rises, ``req_ready`` rises at the third or fourth rising edge
of ``clk``, and the first transfer can be accepted at the edge after that.
The register port keeps running through a core reset.

2.2 Register-port reset
-----------------------

``reg_rst_n`` passes through a two-stage synchronizer on ``reg_clk`` and
must be low at three rising edges of ``reg_clk`` or more. A register-port
reset alone clears the handshake: ``reg_ack`` is low and ``reg_rdata`` is
zero, and ``reg_req`` is ignored while the port is in reset. The core keeps
running. A table write already handed to the core completes in the core,
but is not acknowledged. After the port reset ends, no new request is
passed to the core until the core has finished the previous one, so a
request is never acknowledged by the completion of an earlier one (section
6.4). This holds for a request raised in the cycle of the release.

The reset takes effect in the port two ``reg_clk`` edges after the pin is
sampled low. An access whose ``reg_req`` falls before ``reg_ack`` rises is
ended at once in the same way, with no acknowledge, so an initiator should
lower ``reg_req`` with ``reg_rst_n``. A request still high when the port
leaves reset is carried out, so an access that the reset cut can be made
twice.

When the first stage misses the first low edge, the reset takes effect one
edge later. A reset of fewer than three edges can therefore end before the
port has taken it. A request raised in the cycle of its release is then
passed to the core, cut by the delayed reset and carried out again, and
an armed ERR_INJECT is spent on the first of the two writes.

2.3 Scan
--------

``scan_mode`` high bypasses both reset synchronizers, so ``rst_n`` and
``reg_rst_n`` act directly. ``scan_en`` high shifts every scan chain by one
bit at each rising edge of its clock and enables every clock gate. Both are
held low in functional operation.

3. Top-level ports
==================

The ports of ``lashio_srp`` are listed in the following table.

=================  ====  =====  =========  ===================================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ===================================================
``clk``            in    1      --         core clock
``rst_n``          in    1      --         core reset, active low
``req_valid``      in    1      clk        request valid
``req_ready``      out   1      clk        request accepted at an edge where both are high
``req_data``       in    74     clk        request (section 4)
``res_valid``      out   1      clk        result valid, one cycle per result
``res_data``       out   200    clk        result (section 5), zero while ``res_valid`` is low
``reg_clk``        in    1      --         register port clock
``reg_rst_n``      in    1      --         register port reset, active low
``reg_req``        in    1      reg_clk    four-phase request
``reg_write``      in    1      reg_clk    1 for a write, 0 for a read
``reg_addr``       in    16     reg_clk    word address (section 6)
``reg_wdata``      in    64     reg_clk    write data
``reg_ack``        out   1      reg_clk    four-phase acknowledge
``reg_rdata``      out   64     reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``        in    1      static     scan shift enable
``scan_mode``      in    1      static     test mode
``scan_in``        in    21     clk/reg    scan chain inputs
``scan_out``       out   21     clk/reg    scan chain outputs
=================  ====  =====  =========  ===================================================

``req_ready`` and ``res_valid`` are driven directly by flip-flops. The scan
chains are assigned as follows: bits 0 to 15 are the lane chains (bits
``4k`` to ``4k+3`` for lane ``k``), bits 16 to 19 are the core chains on
``clk``, and bit 20 is the register-port chain on ``reg_clk``.

4. Requests
===========

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. ``req_data`` is sampled at that edge. The
fields of ``req_data`` are listed in the following table.

==========  =========  ===================================
Bits        Field      Meaning
==========  =========  ===================================
73:58       endpoint   policy endpoint index
57:26       color      policy color
25:10       flow hash  selects the ECMP group member
9:0         tag        returned unchanged in the result
==========  =========  ===================================

4.1 Flow control
----------------

``req_ready`` is low in the following cases:

* in the cycle after a core-reset assertion is synchronized, and until
  reset release as in section 2.1;
* for one cycle for each table write that enters the pipeline (the write
  slot, section 6.3);
* after an edge up to which more than seven operations have been loaded
  that have not left the dispatch queue.

The operations are the accepted requests and the table writes at their
slots. An operation leaves the dispatch queue at the edge at which its list
read starts, which is the fifth edge after it was loaded when the queue is
empty.

With lists of up to four SIDs and no table writes, ``req_ready`` stays high
and one request is accepted in every cycle. A list of five to eight SIDs
uses the lanes for two cycles, so a sustained stream of long lists is
accepted at one request every two cycles on average.

4.2 Latency
-----------

Latency is counted at the ports, from the edge that accepts a request to
the first edge at which the receiver samples ``res_valid`` high for it.
Without contention the latency is 23 cycles for a list of zero to four
SIDs and 24 cycles for a list of five to eight SIDs. A request that fails
in the policy stage (status 1 to 5) has the latency of a short list. A
request waits longer only behind a long list in the dispatch queue. A list
of five to eight SIDs holds the queue head for two cycles even when its
read is uncorrectable.
Results are returned in the order of acceptance.

5. Results
==========

Each accepted request gives exactly one result, unless a core reset
discards it. ``res_valid`` is high for one cycle with the result on
``res_data``. ``res_data`` is zero while ``res_valid`` is low. The result
fields are listed in the following table.

==========  ===============  ==============================================================
Bits        Field            Meaning
==========  ===============  ==============================================================
199:190     tag              the request's tag
189:185     status           section 5.1
184:181     label count      number of labels, the active path's list length (0 to 8)
180:178     fail position    position in the list of the first SID that failed, else 0
177:176     reserved         0
175:160     next hop         next hop of SID 0, 0 when SID 0 failed
159:0       labels           label ``i`` in bits ``20i+19`` to ``20i``; 0 where unused or failed
==========  ===============  ==============================================================

5.1 Status codes
----------------

The status codes are listed in the following table. Where several apply,
the first row that applies is reported. Status 16 to 25 give the lane
status of the first failing SID, plus 16. The label count is zero for
status 1 to 5.

======  ========================  ===================================================================
Code    Name                      Condition
======  ========================  ===================================================================
0       OK                        every SID of the list resolved
4       POLICY_UNCORRECTABLE      either way of the bucket read has an uncorrectable error
1       POLICY_MISS               no valid way of the bucket has the request's endpoint and color
2       NO_PATH                   the matching entry has no valid candidate path
3       BAD_LENGTH                the active path's list length is 0 or greater than 8
5       LIST_UNCORRECTABLE        either half of the list entry read has an uncorrectable error
16+c    SID punt                  lane status ``c`` (section 7.4) for the SID at fail position
======  ========================  ===================================================================

Priority between the policy codes is in the order of the table rows
(4, 1, 2, 3, 5, then the SID punts). For status 1 to 5 the label count,
fail position, next hop and labels are all zero. Among SIDs, the lowest
position that failed is reported, and every failed SID has label 0. The
labels of the SIDs that resolved are given even when another SID failed.

6. Register port
================

6.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The initiator
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them stable until it sees ``reg_ack`` high. The block raises
``reg_ack`` once the access is complete. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The initiator then lowers ``reg_req``, and the
block lowers ``reg_ack``. Only one access is outstanding at a time.

``reg_req`` crosses into the core through a two-stage synchronizer, and the
held address and data are sampled in the core once it arrives. The
acknowledge returns the same way. A table write is acknowledged only after
its SRAM write has been made in every table that it changes, including all
four lanes. A register write or a read is acknowledged once it is done.
``reg_rdata`` is zero while ``reg_ack`` is low.

6.2 Address map
---------------

The address map is listed in the following table. Reads of table regions,
unmapped addresses and write-only registers return zero, and bits above a
register's fields read as 0. Writes to
read-only or unmapped addresses have no effect and are acknowledged.

=================  ======  ==========  =============================================================
Address            Access  Name        Contents
=================  ======  ==========  =============================================================
0x0000 -- 0x07FF   W       POLICY      policy entries, address ``{way, bucket[8:0], word}``
0x1000 -- 0x17FF   W       LIST        segment lists, address ``{list[8:0], word[1:0]}``
0x2000 -- 0x24FF   W       CACHE       SID cache, address ``0x2000 + 256 * way + set``
0x3000 -- 0x30FF   W       ECMP        ECMP groups, address ``0x3000 + group``
0x3100 -- 0x31FF   W       SRGB        neighbor SRGB entries, address ``0x3100 + neighbor``
0x4000             R/W     ERR_INJECT  error injection (section 6.6)
0x4010 -- 0x4019   R/W     COUNTERS    error counters (section 6.7)
0x4020             R       CONFIG      bits 2:0 give the number of cache ways
=================  ======  ==========  =============================================================

Within POLICY, address bit 10 is the way, bits 9:1 the bucket and bit 0 the
word. Within LIST, bits 10:2 are the list index and bits 1:0 the word.
Writes to a cache way at or above the number of ways (CONFIG) have no
effect and leave ERR_INJECT armed. Write-data bits above a word's fields
are ignored.

6.3 Table writes
----------------

A staged word (policy word 0, list words 0 to 2) takes no slot and no
dispatch-queue entry. Every other table write is carried out as a pipeline
operation. When the request
reaches the core, the write takes one pipeline slot, for which
``req_ready`` is low for one cycle, and then travels with the requests in
order. It writes the policy SRAM in the cycle in which a request in its slot
would read it. It takes one dispatch-queue entry, as a request of four
SIDs does. When it leaves the queue head it writes the list SRAM, or is
sent to all four lanes, where it writes the cache, ECMP or SRGB table in the
cycle in which a lookup in its slot would read that table.

Every lane table write reaches all four lanes. Each stored word carries
SEC-DED check bits that the block computes from the written data.

6.4 Ordering of writes and lookups
----------------------------------

The rules below give the outcome wherever two operations meet on one
address or resource.

* A request accepted before a write's slot sees the old entry in every
  table. A request accepted after the slot sees the new entry. The slot
  lies after the rise of ``reg_req`` and before the rise of ``reg_ack``. So a
  request accepted before ``reg_req`` rises sees the old entry, a request
  accepted after ``reg_ack`` is seen high sees the new entry, and of the
  requests accepted in between, every one that sees the new entry was
  accepted after every one that sees the old entry.
* Two writes to one entry take effect in the order of their requests, and
  the later one stays.
* A wide entry (policy, list) is staged. The words below the last are held
  in one staging register for each of the two tables, whatever their
  address. A write of the last word (policy word 1, list word 3) makes one
  SRAM write of the staged words and the last word, at the last word's
  address. Staged words are not cleared by that write, by a core reset or
  by a port reset, and staging for one entry while another is half staged
  mixes the two.
* If both ways of a bucket match the request's key, way 0 is used. If two
  valid candidate paths have the same preference, the lower-numbered path
  is used.
* If two cache ways of a set hold the SID, the lower-numbered way is used.
* A counter cleared in the same cycle in which its events arrive holds the
  events of that cycle after the clear.
* A core reset while a table write is in flight discards the write before
  or after it reaches its SRAM. Because the write was not yet acknowledged,
  the held request is carried out again once the reset ends, with the same
  staged words, unless the core had finished it before the reset.
* A port reset during an access ends the handshake. An access already
  passed to the core still completes, and its acknowledge is dropped. A
  new request is passed to the core only after the core has finished.

6.5 Entry formats
-----------------

**Policy entry.** A policy entry holds 120 data bits, written as word 0
(data bits 63:0) and word 1 (data bits 119:64, from ``reg_wdata[55:0]``). The
fields are listed in the following table.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
119        valid        the entry is in use
118:103    endpoint     key, part 1
102:71     color        key, part 2
70:66      reserved     written as 0, not checked
65:44      path 2       candidate path 2
43:22      path 1       candidate path 1
21:0       path 0       candidate path 0
=========  ===========  ===================================================

Each 22-bit candidate path has the fields listed in the following table.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
21       valid         the path can be chosen
20:13    preference    higher is preferred
12:4     list          list index, 0 to 511
3:0      length        number of SIDs, 1 to 8
=======  ============  ===================================================

The active candidate path is the valid path with the highest preference.

**List entry.** A list holds eight 28-bit SIDs, written as four words. Word
``w`` holds SID ``2w`` in bits 27:0 and SID ``2w+1`` in bits 55:28. SIDs at
positions at or beyond the path's length are not used.

**SID.** Bits 27:26 of a SID give its type: 0 prefix, 1 adjacency, 2
binding, 3 reserved. The whole 28-bit SID is the cache tag.

**Cache entry.** A cache word holds 57 data bits from ``reg_wdata[56:0]``,
listed in the following table.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
56         valid        the entry is in use
55:28      SID          tag, compared with the whole SID
27:20      group        ECMP group, 0 to 255
19:0       index        SID index, added to the neighbor's SRGB base
=========  ===========  ===================================================

**ECMP group.** An ECMP word holds the member count in bits 50:48 and up
to six neighbor indices, neighbor ``m`` in bits ``8m+7`` to ``8m``. Bits 56:51
are reserved.

**Neighbor SRGB entry.** A neighbor word has the fields listed in the
following table.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
56         valid        the neighbor is in use
55:36      base         SRGB base label
35:16      size         SRGB size
15:0       next hop     next-hop identifier
=========  ===========  ===================================================

6.6 Error injection
-------------------

ERR_INJECT flips chosen bits of the next stored word, so that SEC-DED can
be tested from the ports. Its fields are listed in the following table.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
7:0      position A  bit of the stored word to flip
15:8     position B  second bit to flip
16       arm A       flip position A in the next table SRAM write
17       arm B       flip position B in the next table SRAM write
=======  ==========  ======================================================

The next table write of any table, once its SRAM write is made, clears both
arm bits. Both arms on one position flip that bit twice, which leaves it
unchanged. A lane table write flips the same bits in all four lanes.
Positions count in the stored word, in which data bit ``k`` is position ``k``
and check bit ``j`` follows the data at position ``D + j``. ``D`` is 120 for a
policy word, 57 for a cache, ECMP or SRGB word, and for a list word the
first half (SIDs 0 to 3, 112 data and 8 check bits) is at positions 0 to
119 and the second half at 120 to 239. Positions beyond the stored word
flip nothing.

6.7 Error counters
------------------

Each counter is 16 bits wide, in bits 15:0 of its register, and stops at
0xFFFF. A write of any value clears it. The counters are listed in the
following table.

=========  =========================  ==================================================
Address    Counter                    Counts one for each
=========  =========================  ==================================================
0x4010     POLICY_CORRECTED           request whose bucket read corrected a single error
0x4011     POLICY_UNCORRECTABLE       result with status POLICY_UNCORRECTABLE
0x4012     LIST_CORRECTED             list read that corrected a single error
0x4013     LIST_UNCORRECTABLE         result with status LIST_UNCORRECTABLE
0x4014     CACHE_CORRECTED            SID lookup whose cache read corrected an error
0x4015     CACHE_UNCORRECTABLE        SID lookup that ended in lane status 2
0x4016     ECMP_CORRECTED             SID lookup whose ECMP read corrected an error
0x4017     ECMP_UNCORRECTABLE         SID lookup that ended in lane status 4
0x4018     SRGB_CORRECTED             SID lookup whose SRGB read corrected an error
0x4019     SRGB_UNCORRECTABLE         SID lookup that ended in lane status 6
=========  =========================  ==================================================

A policy read counts as corrected when either way has a single error and
neither way is uncorrectable. A cache read counts as corrected in the same
way, over every way of the set, whether or not the SID hits. A list read counts when either half has a
single error and neither is uncorrectable, and only for requests that read
a list (status 0, 5 or a SID punt). The lane counters count every SID
lookup, whatever the request's final status, and up to four lane events of
one kind can be added in one cycle. A corrected flag is counted only where
the lookup read that table: the ECMP word is read after a cache hit without
an uncorrectable error, and the SRGB word after a well-formed ECMP group
without an uncorrectable error. A lane uncorrectable counter counts a SID
lookup whose lane status names that table, so a binding or reserved SID,
whose type code takes priority, is not counted there. Its tables are
still read, so its corrected flags are counted. A request's events are
counted by the edge at which its result is returned.

7. Resolution
=============

7.1 Policy lookup
-----------------

The 48-bit key is ``{endpoint, color}``. The bucket is its XOR fold to nine
bits:

``bucket = k[8:0] ^ k[17:9] ^ k[26:18] ^ k[35:27] ^ k[44:36] ^ {6'b0, k[47:45]}``

Both ways of the bucket are read. A way matches when it is valid and its
endpoint and color equal the key's. The active candidate path of the
matching entry gives the list index and length.

7.2 List and dispatch
---------------------

The list is read and checked, and SIDs ``0`` to ``min(length, 4) - 1`` are sent
to lanes 0 to 3 in one cycle. For a list longer than four, SIDs 4 to
``length - 1`` are sent to lanes 0 to 3 in the next cycle. The flow hash goes
with every SID. A list read with an uncorrectable half sends no SIDs.

7.3 SID resolution in a lane
----------------------------

The cache set is the XOR fold of the SID to eight bits:

``set = sid[7:0] ^ sid[15:8] ^ sid[23:16] ^ {4'b0, sid[27:24]}``

Every way of the set is read. A way hits when it is valid and its SID field
equals the SID. The hit gives the ECMP group and the SID index. The member
of the group is ``(flow_hash * count) >> 16``, taken in 32 bits, which gives
``0`` to ``count - 1``. That member's neighbor index selects the neighbor
SRGB entry. The label of a prefix SID (type 0) is ``base + index``, formed
in 21 bits. An adjacency SID (type 1) takes the index itself as its label.
The next hop is the neighbor's for both.

The adjacency rule is the late change of the Lashio-SRP Adjacency Label
ECO Note, section 1. The lane as first signed off gave an adjacency SID
``base + index``, as a prefix SID.

7.4 Lane status codes
---------------------

The lane status codes are listed in the following table. Where several
apply, the first row that applies is reported. A SID that fails returns
label 0 and next hop 0.

======  ========================  ============================================================
Code    Name                      Condition
======  ========================  ============================================================
8       BINDING_SID               SID type 2
9       RESERVED_TYPE             SID type 3
2       CACHE_UNCORRECTABLE       any way of the set has an uncorrectable error
1       CACHE_MISS                no way of the set hits
4       ECMP_UNCORRECTABLE        the group word has an uncorrectable error
3       BAD_GROUP                 member count 0 or greater than 6
6       SRGB_UNCORRECTABLE        the neighbor word has an uncorrectable error
5       NEIGHBOR_INVALID          the neighbor entry is not valid
7       RANGE                     prefix SID only: index at or beyond the SRGB size, or base + index above 0xFFFFF
0       OK                        label and next hop are valid
======  ========================  ============================================================

An adjacency SID is never given code 7. Codes 5 and 6 apply to it as to a
prefix SID.

8. Partition ports
==================

The partition ``srp_lane`` resolves one SID per cycle. Every input and
output is registered at its boundary. Its ports are listed in the following
table.

=================  ====  =====  ===============================================================
Port               Dir   Width  Function
=================  ====  =====  ===============================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset from the top, active low, registered in the lane
``in_valid``       in    1      command valid
``in_write``       in    1      the command is a table write
``in_data``        in    75     command (section 8.1)
``out_valid``      out   1      lookup result valid
``out_data``       out   43     lookup result (section 8.2)
``scan_en``        in    1      scan shift enable
``scan_mode``      in    1      test mode
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ===============================================================

8.1 Lane command
----------------

The fields of ``in_data`` are listed in the following table. A lookup leaves
bits 74:44 at zero.

=========  ===========  ========  ===================================================
Bits       Lookup       Write     Meaning
=========  ===========  ========  ===================================================
74:72      --           table     0 to 4 cache way, 5 ECMP, 6 SRGB, 7 none
71:64      --           index     set, group or neighbor
63:0       --           word      stored word, check bits in 63:57, data in 56:0
43:16      SID          --        SID to resolve
15:0       flow hash    --        selects the group member
=========  ===========  ========  ===================================================

A command is taken at an edge at which ``in_valid`` is high. A write
produces no output. Write commands must be at least 9 cycles apart, because
the lane holds one write in a register until its last table write. The top
meets this, since it sends the next write only after the register port has
acknowledged the last one.

8.2 Lane result
---------------

The lane result appears on ``out_valid`` and ``out_data`` 11 cycles after the
lane takes the lookup command. The fields of ``out_data`` are listed in the
following table.

=========  ===================  =============================================
Bits       Field                Meaning
=========  ===================  =============================================
42:39      status               lane status code (section 7.4)
38         cache corrected      the cache read corrected a single error
37         ECMP corrected       the ECMP read corrected a single error
36         SRGB corrected       the SRGB read corrected a single error
35:16      label                resolved label, 0 on a punt
15:0       next hop             next hop, 0 on a punt
=========  ===================  =============================================

``out_data`` is zero while ``out_valid`` is low.
