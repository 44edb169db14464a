Ornans-RLE interface
====================

Ornans-RLE takes one 128-bit fail beat per main clock cycle from the compare block, finds the
vertical runs of failing bits in each of 2,048 columns, and sends them south as 64-bit records
over a valid/ready link on the record-side clock. It never stalls its input. Records that find
no room are dropped and always reported. The block also carries the pattern generator's 144-bit
expected-data bus from its west edge to its east edge through exactly two flops.

This document gives what is seen at the ports of the top level ``ornans_rle`` and of the
partition ``rle_part``, which is placed four times (``u_part0`` to ``u_part3``, west to east).
Partition k owns physical columns 512k to 512k + 511. The partition parameter
``RUNS_PER_BAND`` is 3 (1 to 3 are allowed) and ``QUEUE_DEPTH`` is 16. The top sets neither,
so the defaults are the design, and every figure below is for them unless it says otherwise.
Edges are rising edges of ``clk`` unless ``rec_clk`` is named.

The document describes release 1.6. Release 1.3 added the error mask (packet select 4) to
release 1.2, and nothing else at the ports differs between them. Release 1.2's
netlist lacks the mask, and sections Configuration packets and Error records say what it does
instead.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 9 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 8.000 ns (125 MHz) or 8.695 ns (115 MHz grade)
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low
   * - ``rec_clk``
     - in
     - 1
     -
     - record-side clock, 10.0 ns (100 MHz), asynchronous to ``clk``
   * - ``rec_rst_n``
     - in
     - 1
     -
     - reset of the ``rec_clk`` domain, active low
   * - ``fail_valid``
     - in
     - 1
     - ``clk``
     - a beat or a configuration packet is on ``fail_tag`` and ``fail_data``
   * - ``fail_tag``
     - in
     - 24
     - ``clk``
     - [23:4] row, [3:0] beat (a packet has row 0xFFFFF and its select in [3:0])
   * - ``fail_data``
     - in
     - 128
     - ``clk``
     - fail bits in tester order, 1 = fail, or the packet's data
   * - ``exp_in``
     - in
     - 144
     - ``clk``
     - pass-through bus, west edge
   * - ``exp_out``
     - out
     - 144
     - ``clk``
     - ``exp_in`` two cycles later, east edge
   * - ``link_valid``
     - out
     - 1
     - ``rec_clk``
     - a record is offered on ``link_data``
   * - ``link_data``
     - out
     - 64
     - ``rec_clk``
     - the record
   * - ``link_ready``
     - in
     - 1
     - ``rec_clk``
     - the controller takes the record
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in the test modes, where the reset synchronizers pass their pins through
   * - ``scan_in``
     - in
     - 55
     -
     - [12k+11:12k] partition k's chains, [52:48] the top's ``clk`` chains, [54:53] its
       ``rec_clk`` chains
   * - ``scan_out``
     - out
     - 55
     -
     - same layout as ``scan_in``, tied to 0 in the RTL and stitched by the flow

Every input is sampled by a flop and every output comes from a flop, except the clocks, the
resets, ``scan_en`` and ``test_mode``.


Partition ports
---------------

The partition sees only its own share of each beat, already checked for sequence by the top.
It therefore takes ``feed_first`` only as the first beat after a reset or at least MIN_GAP after
a flush, and its behaviour is defined only for such feeds. The run engine relies on this, since
a map's first band is where it clears the open bits that its record macros hold.
Every partition port is registered inside the partition (inputs into a flop, outputs from a flop)
and again in the top. The top's feed station I2 drives ``feed_*`` and ``cfg_*``, its landing
registers take ``record_*``, the arbiter's grant register drives ``record_grant*``, and a
register drives ``stop``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized main reset, clears the partition's flops asynchronously
   * - ``feed_valid``
     - in
     - 1
     - an accepted beat for this partition
   * - ``feed_first``
     - in
     - 1
     - with ``feed_valid``, the first beat of a new map (its row starts the map)
   * - ``feed_flush``
     - in
     - 1
     - the open map ends, never together with ``feed_valid``
   * - ``feed_row``
     - in
     - 20
     - row of the beat
   * - ``feed_beat``
     - in
     - 4
     - beat number of the beat
   * - ``feed_data``
     - in
     - 32
     - the partition's fail bits, bit i is column 32 * ``feed_beat`` + i
   * - ``cfg_gap``
     - in
     - 4
     - gap length in force, valid with ``feed_valid`` and ``feed_flush``
   * - ``cfg_map``
     - in
     - 8
     - number of the open map, valid with ``feed_valid`` and ``feed_flush``
   * - ``record_valid``
     - out
     - 1
     - a record is on ``record_data``, one per grant
   * - ``record_data``
     - out
     - 62
     - the record without its partition field, {kind[1:0], payload[59:0]}
   * - ``record_level``
     - out
     - 5
     - run and dense records in the queue (0 to 16)
   * - ``record_overflow``
     - out
     - 1
     - an overflow record waits
   * - ``record_grant``
     - in
     - 1
     - send the queue's oldest run or dense record
   * - ``record_grant_overflow``
     - in
     - 1
     - send the overflow record, never together with ``record_grant``
   * - ``stop``
     - in
     - 1
     - the top's FIFO is at or above its stop level
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs, tied to 0 in the RTL

A grant sampled high at edge N puts its record on ``record_data`` with ``record_valid`` high from
edge N+1 to edge N+2. A granted run or dense record has left ``record_level`` at edge N+1, and a
granted overflow record has cleared ``record_overflow`` at edge N+1 unless a new overflow band
sets it again at that edge. Counted from the top's grant register, which drives the pin one cycle
before the partition samples it, both latencies are two cycles, and the arbiter counts them so.
A grant on an empty queue, or an overflow grant with no overflow record waiting, returns nothing
and fires an assertion in the RTL. The arbiter never makes either. ``record_data`` is not reset
and means nothing while ``record_valid`` is low.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Clock
     - Mode func
     - Mode shift
     - Logic
   * - ``clk``
     - 8.000 ns (125 MHz), 8.695 ns (115 MHz grade)
     - 40 ns
     - ingress, partitions, arbiter, FIFO write side, pass-through
   * - ``rec_clk``
     - 10.0 ns (100 MHz)
     - 40 ns
     - FIFO read side and link

The two clocks are asynchronous in mode func. Mode func has ``scan_en`` and ``test_mode`` at 0,
and mode shift has ``test_mode`` at 1 with both clocks driven from one source.

Each reset pin goes through a two-flop synchronizer on its own clock that synchronizes both its
assertion and its release, and the synchronizer's output clears the domain's flops
asynchronously. The timing at the pins follows from the two flops.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin event
     - Effect
   * - ``rst_n`` falls before edge N
     - The ``clk`` domain is cleared just after edge N+1. A beat or packet sampled at edge N or
       later is not accepted.
   * - ``rst_n`` rises before edge N
     - A beat sampled at edge N+1 is ignored. The beat sampled at edge N+2 is the first that can
       be accepted.
   * - ``rec_rst_n`` falls before ``rec_clk`` edge N
     - A handshake at edge N+1 still completes, and ``link_valid`` is low after it.
   * - ``rec_rst_n`` rises before ``rec_clk`` edge N
     - The first read address is registered at edge N+3. If records wait in the FIFO,
       ``link_valid`` rises after edge N+6.
   * - both pins low together, however briefly
     - ``link_valid`` falls at once, without a clock edge, and a handshake at the next
       ``rec_clk`` edge does not complete.

An edge of a reset pin inside the first flop's setup window is seen at edge N or N+1. With
``test_mode`` at 1 each synchronizer passes its pin straight through, so a reset pulse acts at
once.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Ends the open map without a last band. The ingress returns to state SYNC with the reset
       configuration, and the error holding register, the partitions (open runs, band data,
       queued records, the overflow record), the landing registers and the arbiter are cleared.
       While the domain is in reset the FIFO's write-side level is held at 256 and ``stop`` is
       high. The write side writes nothing and keeps its pointer, and the read side goes on
       delivering what was already written.
   * - ``rec_rst_n`` alone
     - ``link_valid`` is low and the prefetched records are discarded. The committed read
       pointer is kept, and the read pointer follows it while the domain is in reset and for one
       cycle after. The FIFO fills, ``stop`` rises at level 249 and the partitions report their
       losses in overflow records. After release the read side reads again from the committed
       pointer, so a record that was offered and not taken is offered again first.
   * - both together
     - The power-on reset ``por_n = rst_n | rec_rst_n`` is asserted asynchronously while both
       pins are low and released through a two-flop synchronizer in each domain. It clears the
       FIFO's pointers, which are the write pointer and its Gray copy, the committed read pointer
       and its Gray copy, the read pointer, both pointer synchronizers and the enable flops of the
       FIFO's SRAM wrappers. With them it clears what follows the pointers in each domain: the
       write side's level and ``stop``, held at 256 and high, and the read side's prefetch, read
       pipeline, link buffer and link register. Everything else is cleared by each domain's own
       reset. A record that reaches the FIFO while the power-on reset is asserted on ``clk`` is
       discarded. The FIFO is then empty.

Both pins low at the same time, even briefly, is a power-on reset and empties the FIFO.

A main reset drops every record that has not reached the FIFO, of the cut map and of earlier
maps alike, and no overflow record reports them. The records that do reach the link are correct
records, but which records of the cut map reach it is not specified. The pass-through flops have
no reset and pass data through either reset.

The reset values of the configuration are the identity group map, gap length 0, next map
number 0 and error mask 0.


Fail stream
-----------

A cycle with ``fail_valid`` at 1 carries a beat, or a configuration packet if the row field
``fail_tag[23:4]`` is 0xFFFFF. A cycle with ``fail_valid`` at 0 is idle, and idle cycles may fall
anywhere. A row is 16 beats (``fail_tag[3:0]`` from 0 to 15) of 128 bits, so 2,048 columns.

The bits arrive in tester order and are descrambled in 16 groups of 8 bits. Output group p
(bits [8p+7:8p]) is input group ``map[4p+3:4p]``, where ``map`` is the 64-bit group map. The map
is applied as written, so it need not be a permutation, and after reset it is the identity
(``map[4p+3:4p]`` = p).

Descrambled bits [32k+31:32k] of beat b go to partition k, and bit i of that share is physical
column 512k + 32b + i (column 32b + i within the partition). For example, descrambled bit 70 of
beat 3 is bit 6 of partition 2's share, which is physical column 1,024 + 96 + 6 = 1,126.


Configuration packets
---------------------

A packet has row field 0xFFFFF, and ``fail_tag[3:0]`` selects the register. Fields of
``fail_data`` that the table does not name are ignored. A packet is not a beat and does not move
the expected tag. A packet sampled at edge N applies to every beat and packet sampled at a later
edge.

.. list-table::
   :header-rows: 1
   :widths: 9 16 20 10 45

   * - Select
     - Register
     - Data
     - Reset
     - Effect
   * - 0
     - group map
     - ``fail_data[63:0]``
     - identity
     - applies from the next beat
   * - 1
     - gap length
     - ``fail_data[3:0]``
     - 0
     - latched into a band's descriptor when the band's first beat is accepted (for an empty
       last band, at the flush) and used for the whole band
   * - 2
     - map start
     - ``fail_data[7:0]``
     - 0
     - sets the next map number, outside a map only (inside a map it is error 4 and ignored)
   * - 3
     - flush
     -
     -
     - ends the open map, ignored without error outside a map
   * - 4
     - error mask
     - ``fail_data[4:0]``
     - 0
     - bit k - 1 set keeps error code k out of the error records (section Error records)
   * - 5 to 15
     -
     -
     -
     - error 5, ignored

A map takes the next map number when it starts, and the next map number then increments by one
(modulo 256). Every run, dense and error record carries a map number.

Packets of any select are taken in every state, so the error mask can be written inside a map as
well as between maps. Release 1.2 has no error mask: there a packet with select 4 is error 5 and
ignored, like selects 5 to 15.


Maps and sequence rules
-----------------------

A map is a sequence of consecutive rows, each with beats 0 to 15 in order. It may start at any
row and ends with a flush. Row 0xFFFFF never occurs inside a map. The ingress is in one of three
states.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - State
     - Entered
     - Beats
   * - SYNC
     - after ``rst_n``
     - A beat whose beat field is not 0 is dropped without error. A beat 0 of any row starts a map
       at that row. No minimum gap applies.
   * - IDLE
     - after a flush
     - A beat 0 starts a map if its sampling edge comes at least MIN_GAP = 1,100 edges after the
       edge that sampled the flush. An earlier beat 0 is error 3 and the state stays IDLE. A beat
       whose beat field is not 0 is error 2.
   * - MAP
     - a map starts
     - The beat with the expected tag is accepted. The expected tag is (row, beat + 1), or
       (row + 1, 0) after beat 15. Any other beat is error 1 and is dropped, and the expected
       tag does not change.

After a sequence error the ingress therefore drops beats until the expected one comes or a flush
ends the map. Rows are never skipped. A flush sampled at edge F lets a map start at edge F +
1,100 at the earliest, and a beat 0 at edge F + 1,099 is error 3. The figure comes from the two
band times that the banks need after a flush, derived in the Ornans-RLE specification, section
Sizes and margins.

Design review case SR-6 is covered by state SYNC and by the row-written mask below. After a
reset a beat in mid-row is never taken for new data, and a row whose beats were cut by the reset
reads as pass.


Error records
-------------

A dropped beat or packet that breaks a rule is reported in an error record. The ingress keeps
one holding register for it, which is the arbiter's fifth requester.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Code
     - Name
     - Cause
   * - 1
     - out of sequence
     - a beat in state MAP other than the expected one
   * - 2
     - beat outside a map
     - a beat with beat field other than 0 in state IDLE
   * - 3
     - early map start
     - a beat 0 in state IDLE less than MIN_GAP after the flush
   * - 4
     - map start inside a map
     - a packet with select 2 in state MAP
   * - 5
     - unknown select
     - a packet with select 5 to 15 (4 to 15 in release 1.2)

When the holding register is empty, an error loads it with the code, the row and beat fields of
the dropped beat or packet (a packet has row 0xFFFFF and its select as beat), the map number and
a count of 1. The map number is the open map's, or in SYNC and IDLE the next map number. While
the record waits for its grant, each further error adds one to its count (saturating at 65,535)
and leaves the other fields as they are, whatever its code. An error in the cycle in which the
waiting record is sent starts a fresh record, so no error is lost. A main reset clears a waiting
error record.

For example, a map start 200 cycles too early gives an error 3 for the row's beat 0 and an error
2 for each of its beats 1 to 15. If the first record is not granted before them, they arrive as
one record with code 3 and count 16.

The error mask (select 4) keeps chosen codes out of the records. Bit k - 1 set masks error code k,
for codes 1 to 5, so bit 4 masks every select from 5 to 15. A masked error makes no error record
and adds nothing to the count of a waiting record. The beat or packet is still dropped, and the
ingress state and the expected tag move exactly as they would without the mask. A masked early
map start therefore leaves the ingress in IDLE, and the map can still start only MIN_GAP after
the flush.

Like the other registers, the mask applies to errors at edges after the edge that sampled its
packet. A record that is already waiting when the mask changes is sent as it is, with its code
and count, even when the new mask covers its code. A main reset clears the mask together with the
waiting record. If ``rst_n`` rises before edge N, a packet sampled at edge N or N+1 is ignored
like a beat (section Clocks and resets), so a mask meant for the new map must be sampled at edge
N+2 or later.

For example, with the FIFO full and mask 0, three out-of-sequence beats load a record with code 1
and count 3. A mask packet with ``fail_data[4:0]`` = 0x01 follows, then three more
out-of-sequence beats, a packet with select 6 and a map start packet inside the map. The beats
are dropped without a count, the two packets count, and the record leaves with code 1 and count
5 once the FIFO has room. In release 1.2 the mask packet is itself an error 5, and the record
leaves with count 9.


Bands
-----

Inside a partition the rows are grouped into bands of 32 rows, band number ``row[19:5]``. The
beats of a band are written into one of two single-port 512 x 32 banks at word
{``row[4:0]``, ``beat``}. Bands alternate between the banks, and the alternation goes on across
maps.

A new band starts with the first accepted beat whose band number differs from the open band's,
or with ``feed_first``. A band is complete when beat 15 of its row offset 31 is accepted. A flush
makes the open band the map's last band. Each band carries a descriptor to the engine.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Content
   * - band number
     - ``row[19:5]``
   * - gap
     - the gap length latched at the band's first beat, or at the flush for an empty last band
   * - map
     - number of the map
   * - first-of-map
     - the band holds the map's first row
   * - last-of-map
     - the band was ended by the flush
   * - row-valid mask
     - 32 bits, bit r set once beat 15 of row offset r has been accepted in this band

Rows whose mask bit is clear read as all pass. This covers the rows before the start row in a
map's first band, the rows after the flush and the row cut by it, and any row cut by a reset.

If the open band has no accepted beat when the flush comes, which is the case right after a
complete band, the flush creates an empty last band. It is numbered one after the last complete
band, has every row masked, and takes its turn in the bank alternation, so its read-out reads
the bank that the next band would have used, fully masked. It goes through the engine like any
other band and so closes every run still open (design review case SR-4). This holds however long
after the band's end the flush comes. For example, a map whose band 2 completes with row 95 and
which is flushed 5 or 5,000 cycles later gets an empty band 3 as its last band. A column failing
rows 94 and 95 at gap 0 closes its run 94 to 95 at row 96 of that band. A flush that reaches a
partition with no map open is ignored, and the ingress never sends one.

A band's read-out starts in the cycle after the band's last write, or, if the previous read-out
is still running, right after it ends. For a band ended by a flush, the flush counts as its last
write. It reads 512 words in 512 cycles, tile by tile, where
tile b is the 32 words of beat b for row offsets 0 to 31. A 32 x 32 transposer turns each tile
into 32 columns of 32 bits (bit r is row offset r), one column per cycle, so the engine sees each
band's columns in ascending order 0 to 511. The column stream can pause between bands. A bank is
never read and written in the same cycle, and the RTL checks it with an assertion.


Run engine
----------

The engine takes one column per cycle. For each column it keeps a 48-bit record {open, start,
last} of the run it has open, with start and last as absolute rows (open 1 bit, start 20, last
20, and 7 spare bits). In a first-of-map band the stored record is ignored and the column starts
with open at 0. With g the band's gap length and f the column's fail bit of absolute row
x = 32 * band + r after the mask, the band is processed as follows:

.. code-block:: text

   for x in the band's 32 rows, in ascending order:
       if open and (x - last > g + 1 or (x - last == g + 1 and not f)):
           close the run (start, last); open = 0
       if f and open:
           last = x
       else if f:
           open = 1; start = x; last = x
   if the band is last-of-map and open:
       close the run (start, last); open = 0

A run therefore bridges up to g passing rows. Within a band x - last grows by one a row, so a run
closes g + 1 rows after its last fail unless a fail comes first. The case x - last > g + 1 arises
only at a band's first row, when the gap was lowered after the run's last fail. The carried run
can then no longer be extended, so it closes at the band's first row and counts among the runs
closed in this band, whatever that row holds. The updated record is kept for the next band while
its run stays open.

The runs closed by one column in one band are counted (n). If n is at most ``RUNS_PER_BAND``,
each closed run gives a run record, in closing order. If n is larger, the column gives one dense
record for the band instead. Its carried-valid bit is set if a run was open when the band
started, and its carried start is that run's start row. That run is always the first one closed,
because a new run opens only after the open one has closed. A dense record stands for every run
that the column closed in its band. All of them lie between the carried start (or the band's
first row if carried-valid is 0) and the band's last row.

Example 1: a column fails rows 4, 6, 8 and 10 of a map's first band (band 0).

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Row
     - Fail
     - Gap 0
     - Gap 2
   * - 4
     - 1
     - opens, start 4
     - opens, start 4
   * - 5
     - 0
     - x - last = 1, closes 4 to 4
     - x - last = 1
   * - 6
     - 1
     - opens, start 6
     - last = 6
   * - 7
     - 0
     - closes 6 to 6
     - x - last = 1
   * - 8
     - 1
     - opens, start 8
     - last = 8
   * - 9
     - 0
     - closes 8 to 8
     - x - last = 1
   * - 10
     - 1
     - opens, start 10
     - last = 10
   * - 11
     - 0
     - closes 10 to 10
     - x - last = 1
   * - 12
     - 0
     -
     - x - last = 2
   * - 13
     - 0
     -
     - x - last = 3, closes 4 to 10

At gap 0 the column closes four runs, more than three, so it gives one dense record for band 0
with carried-valid 0. At gap 2 it gives one run record, start 4 and end 10.

Example 2 (the DR-6 pattern): gap 2, a column failing rows 30 and 31 in band 0 and rows 35, 40
and 45 in band 1. In band 0 the run opens at 30 and is still open at the band's end, so the
column writes back {1, 30, 31} and sends nothing. In band 1 row 34 closes 30 to 31, and the runs
opened at 35, 40 and 45 close at rows 38, 43 and 48. Four runs close, so the column sends one
dense record for band 1 with carried-valid 1 and carried start 30, and rows 30 and 31 stay
covered.

Example 3 (a lowered gap): band 0 runs at gap 15 and band 1 at gap 0, with a gap packet between
them. Column 6 fails row 20 and column 7 fails row 25 in band 0. In band 1 column 6 fails row 32
and column 7 fails row 40.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Column
     - Band 0, gap 15
     - Row 32, gap 0
     - Rest of band 1
   * - 6
     - opens at 20, open at row 31 (x - last = 11)
     - x - last = 12, closes 20 to 20, then opens at 32
     - row 33 closes 32 to 32
   * - 7
     - opens at 25, open at row 31 (x - last = 6)
     - x - last = 7, closes 25 to 25
     - row 40 opens, row 41 closes 40 to 40

Column 6 sends the run records 20 to 20 and 32 to 32 in band 1, and column 7 sends 25 to 25 and
40 to 40. Without the first-row case, x - last = 1 would never hold again in band 1, and column 7's run
would have taken in row 40 as one run from 25 to 40.

Records leave a partition ordered by band, then by column ascending, then in closing order.


Record formats
--------------

A record is 64 bits at the link. A partition sends the 62 bits without [61:60], and the top
inserts the partition number there (0 for an error record). Physical column = 512 * partition +
column in partition. Bits not named are 0.

Run record (kind 00):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - kind, 00
   * - [61:60]
     - partition
   * - [59:52]
     - map number
   * - [51:43]
     - column in partition
   * - [42:23]
     - start row
   * - [22:3]
     - end row
   * - [2:0]
     - 0

Dense record (kind 01):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - kind, 01
   * - [61:60]
     - partition
   * - [59:52]
     - map number
   * - [51:43]
     - column in partition
   * - [42:28]
     - band number
   * - [27]
     - carried valid
   * - [26:7]
     - carried start row, 0 when carried valid is 0
   * - [6:0]
     - 0

Overflow record (kind 10):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - kind, 10
   * - [61:60]
     - partition
   * - [59:52]
     - first map number
   * - [51:37]
     - first band
   * - [36:29]
     - last map number
   * - [28:14]
     - last band
   * - [13:0]
     - records lost, saturating at 16,383

Error record (kind 11):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - kind, 11
   * - [61:60]
     - 0
   * - [59:52]
     - map number
   * - [51:48]
     - code (1 to 5), so bit 51 is always 0
   * - [47:28]
     - row field of the dropped beat or packet
   * - [27:24]
     - beat field of the dropped beat or packet
   * - [23:16]
     - 0
   * - [15:0]
     - count, saturating at 65,535


Record queue and overflow records
---------------------------------

Each partition queues up to 16 run and dense records. A column's records (up to three run
records, or one dense record) enter the queue in one cycle, and one record leaves per
``record_grant``. A record popped in a cycle frees its entry for the records entering in that
cycle. Records that find no free entry are dropped and counted. Within one column the first
records in closing order are kept and the later ones dropped, and records already queued are
never lost. The records that a partition delivers are therefore a subsequence of its records in
the order above. Each record it drops is counted in an overflow record whose range holds the
record's band, and unless a count saturates, the lost counts add up to the records produced and
not delivered.

A cluster of C adjacent columns that each close n runs in a band passes without loss while the
other partitions and the error register do not request and the FIFO is below its stop level, if
(n - 1) * C + 4 <= 16. That allows 12 columns closing two runs each (design review case SR-3
has five) or 6 columns closing three. The 4 is the grant latency of the queue, derived in the
Ornans-RLE specification, section Sizes and margins.

A band is an overflow band if one of its records was dropped, or if the partition's registered
``stop`` input was high in a cycle in which the engine handed one of the band's columns to the
queue. Every column is handed over, with or without records. One cycle after the band's last column has been handed over, an overflow band makes or
updates the partition's overflow record:

* If no overflow record waits, a new one gets first = last = (map, band) and the number of
  records dropped in the band. Its first band is then lowered to the lowest start band of the
  band's dropped records, if there are any.
* If an overflow record waits, its last (map, band) becomes this band's, the lost count adds this
  band's drops (saturating), and if this band belongs to the map in which the record was made
  (that map itself, not a later map with the same number), the first band is lowered to the
  band's lowest start band if that is lower.
* An update in the cycle in which the waiting record is sent goes into a fresh record, and the
  sent record leaves unchanged.

Only a column's first record can start in an earlier band. A run record's start band is
``start row[19:5]``, and a dense record's is the band of its carried start if carried-valid is 1,
or else its own band (design review case SR-1).

A record thus covers every loss from (first map, first band) to (last map, last band) in the
order in which the maps were processed, also when a stall spans several maps (design review
case SR-5). Its lost count may be 0 when ``stop`` alone made the band an overflow band. Which
band a change of ``stop`` falls into depends on the engine's timing, so a band processed while
``stop`` changes may or may not be reported with a count of 0. A band with a dropped record is
always reported.


Arbiter, FIFO and stop
----------------------

The arbiter in the top has five requesters, partitions 0 to 3 and the ingress error register
(4), and grants one of them per cycle in round robin. After a grant to requester i, requesters
i + 1 onward come first, and after reset the order is 0 to 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requester
     - Requests while
   * - partition, overflow record waiting
     - the FIFO has room, under ``stop`` too
   * - partition, no overflow record waiting
     - its landed ``record_level`` exceeds its run and dense grants in flight, and ``stop`` is
       low
   * - error register
     - its record waits, is not in flight, and the FIFO has room

While a partition's overflow record waits and has not been granted, that partition gets no run
or dense grant, so its overflow record goes first and may overtake its queued records. The room
check for overflow and error records is registered one cycle ahead from the FIFO level and the
grants in flight. It never lets the FIFO overfill and is exact apart from the lag of the
synchronized read pointer.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step of a grant
   * - g
     - grant register loaded
   * - g+1
     - partition's grant input (the error register's likewise)
   * - g+2
     - ``record_valid`` and ``record_data``, ``record_level`` or ``record_overflow`` updated
   * - g+3
     - landing register
   * - g+4
     - FIFO write register and write pointer
   * - g+5
     - FIFO level register
   * - g+6
     - ``stop``

A landed level or flag can be granted one cycle later. The error register answers a grant like a
partition, and its pending flag drops with its record at g+2. The top writes at most one record
per cycle into the FIFO and inserts the partition number. The order between requesters is free.
Within one partition the order of run and dense records is kept.

The FIFO holds 256 records of 64 bits in two two-port 256 x 32 macros, written on ``clk`` and
read on ``rec_clk``. Its pointers cross in Gray code through two-flop synchronizers. The write
side's level is the write pointer less the synchronized committed read pointer, so it never
understates. ``stop`` is a register set while the level is 249 or more (256 less 7). While
``stop`` is high the arbiter grants no run or dense record.

The loop from the level register through ``stop``, the grant register, the partition's grant
input, its output register, the landing register and the FIFO write register back to the level
has seven flops. Run and dense records therefore fill the FIFO to 255 at most, and overflow and
error records may take the last entry. The FIFO is never written when full, and the RTL checks
it with an assertion.


Link
----

A record moves at each rising ``rec_clk`` edge at which ``link_valid`` and ``link_ready`` are
both 1. Once ``link_valid`` is 1 it stays 1 and ``link_data`` holds until the record moves, except
that ``rec_rst_n`` withdraws it. ``link_ready`` is ignored while ``link_valid`` is 0. Records
leave in FIFO order. The read side advances its committed read pointer only on a handshake, and
that pointer is the one that the write side sees.

The read side keeps up to five records in hand (the link register, a four-entry buffer and the
SRAM read pipeline), which covers its read loop. With records in the FIFO and ``link_ready`` held
at 1, one record therefore moves at every ``rec_clk`` edge (DR-8).

A record written into an empty FIFO makes ``link_valid`` rise after the sixth ``rec_clk`` edge
that follows the ``clk`` edge loading the FIFO write register. The pointer synchronizer can add
one ``rec_clk`` cycle to this in silicon.


Pass-through bus
----------------

``exp_out`` is driven by the second of two flops on every bit. The value sampled at ``exp_in`` at
edge N appears on ``exp_out`` just after edge N+1, so the east neighbour samples it at edge N+2.
This holds in reset and out of it. The flops have no reset, so ``exp_out`` is unknown until two
edges after power-up.


Throughput and record rates
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Figure
   * - fail bits accepted
     - 128 per ``clk`` cycle, sustained
   * - columns through each engine
     - 1 per ``clk`` cycle, 512 per band time of 512 cycles
   * - records into a partition's queue
     - up to 3 per cycle
   * - records into the FIFO
     - at most 1 per ``clk`` cycle
   * - records over the link
     - 1 per ``rec_clk`` cycle, 100 / 125 = 0.80 per ``clk`` cycle (0.87 in the 115 MHz grade)
   * - records of one failing row
     - 2,048 in one band time, one run per column

A band of one partition can produce up to 512 x 3 = 1,536 records, so heavy fail patterns lose
records by design and report every loss. A fully failing row, for example, closes 2,048 runs in
one band time, while the FIFO takes at most 512 and the link drains about 410 (445 in the 115 MHz
grade).

Let N be the edge that samples a band's last beat. With the queues and the FIFO empty and no
other requester, the first record of the band's column c is written into the FIFO at edge
N + 51 + c, and the column's further records at the following edges, one per edge. Each is offered
on the link six ``rec_clk`` edges later, as above.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a configuration packet and fail beats
     - They share the stream, one per cycle. A packet applies to beats sampled at later edges,
       and a gap packet sampled the cycle before a band's first beat applies to that band.
   * - several requesters at the arbiter
     - Round robin, starting after the requester granted last, so the order between partitions
       and the error register is free.
   * - an error in the cycle its waiting record is sent
     - The error starts a fresh record with count 1, and the sent record leaves unchanged.
   * - an error mask packet and an error at the next edge
     - The new mask applies to the error. An error at the packet's own edge or earlier sees the
       old mask.
   * - a change of the error mask while a record waits
     - The record is sent as it is. Later errors count in it only if the new mask lets them
       through.
   * - an overflow update in the cycle its record is sent
     - The update goes into a fresh overflow record, and the sent record leaves unchanged.
   * - an overflow record and the partition's queued records
     - The overflow record is granted first. The partition gets no run or dense grant while it
       waits.
   * - ``stop`` and overflow or error records
     - They are granted under ``stop`` while the FIFO has room. Run and dense records are not.
   * - a full FIFO
     - No record of any kind is granted. Queues fill, their drops are counted, and the overflow
       records absorb later bands until they are granted.
   * - records entering a full queue in the cycle of a grant
     - The entry freed by the grant takes the column's first record in closing order. Further
       records of the column are dropped and counted.
   * - a flush during a read-out
     - The band ended by the flush waits until the running read-out ends, then is read.
   * - a map start during the read-out of the previous map's last band
     - The new map writes the other bank. MIN_GAP ensures that no bank with a read-out pending is
       written. The old map's records leave each partition before the new map's.
   * - a map start packet (select 2) during a read-out
     - It sets the next map number only, outside a map, and does not touch the read-out.
   * - a band's read and write in one bank
     - Never in one cycle, checked by an assertion.
   * - a record's read and write-back in the engine's two-port macros
     - A column is visited once per band, 512 cycles apart, so the read at the engine's first
       stage and the write at its last never meet on one address.
   * - FIFO write and read ports
     - The write side writes only below the level limit and the read side reads only below the
       synchronized write pointer, so the two ports never address one entry in the same cycle.
   * - ``rec_rst_n`` and a handshake at the same edge
     - If ``rec_rst_n`` falls before edge N, a handshake at edge N+1 completes.
   * - ``rst_n`` and records in flight
     - Every record not yet in the FIFO is dropped without report. Records in the FIFO are
       delivered.
   * - ``rst_n`` and ``rec_rst_n`` low together
     - A power-on reset, which empties the FIFO.
