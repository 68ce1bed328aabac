Ray engine interface
====================

The ray engine takes endpoint records and configuration packets on a 128-bit
AXI4-Stream input clocked by ``fabric_clk`` and returns one tap set for four
links every update on a 128-bit valid/ready output clocked by ``core_clk``.
This document gives everything that can be seen at the ports: the packet and
tap formats, the arithmetic that turns a configuration into taps, the update
sequence and the effect of each reset. The reference model in
``model/ray_engine.py`` follows it bit for bit.

Ports
-----

===================  =====  ====  ===========  ==========================================
Port                 Width  Dir   Clock        Use
===================  =====  ====  ===========  ==========================================
``fabric_clk``       1      in                 fabric clock, 400 MHz
``fabric_rst_n``     1      in    async        fabric reset, active low
``s_axis_tdata``     128    in    fabric_clk   packet beats
``s_axis_tvalid``    1      in    fabric_clk
``s_axis_tlast``     1      in    fabric_clk   last beat of a packet
``s_axis_tready``    1      out   fabric_clk
``core_clk``         1      in                 core clock, 1105.92 MHz
``core_rst_n``       1      in    async        core reset, active low
``tick``             1      in    core_clk     one-cycle pulse that starts an update
``m_axis_tdata``     128    out   core_clk     two taps a beat
``m_axis_tvalid``    1      out   core_clk
``m_axis_tlast``     1      out   core_clk     last beat of each link
``m_axis_tuser``     5      out   core_clk     link, hold-over, overrun, packet error
``m_axis_tready``    1      in    core_clk
``scan_en``          1      in                 scan shift enable and clock-gate test enable
``scan_in``          8      in                 scan chain inputs
``scan_out``         8      out                scan chain outputs
===================  =====  ====  ===========  ==========================================

``scan_en`` must be low in functional operation. The scan chains are stitched
after synthesis, so ``scan_out`` is driven low in the RTL.

Number formats
--------------

All fields are two's complement unless marked unsigned. Positions are in units
of 1/16 mm. This is the LSB of a position and of a center's integer part, and
a velocity carries 16 more bits below it (an LSB of 2^-16 of 1/16 mm per
update). Angles and phases are in turns, 16 bits for a full turn, and wrap
modulo one turn. Where a rule below writes ``(v + 2^(s-1)) >>> s`` the value is
rounded half up. ``>>>`` is an arithmetic shift right, which truncates toward
minus infinity. ``sat16(v)`` limits ``v`` to the range -32,767 to +32,767.

Input packets
-------------

Every packet starts with a header beat. The packet type is in
``s_axis_tdata[3:0]`` and an index in ``s_axis_tdata[15:8]``. Header bits not
listed below are reserved and should be written as zero. ``s_axis_tlast`` must
be set on the last beat of the packet and on no other.

====  ============  =====  =========================================  ===========
Type  Packet        Beats  Index and header fields                    Takes effect
====  ============  =====  =========================================  ===========
1     endpoint      4      index[1:0]: link                           next accepted tick
2     cluster       3      index[5:0]: cluster                        current or next update
3     ray table     257    index[0]: 0 for ``u_ray0``, 1 for ``u_ray1``  at once, ``run`` clear only
4     pattern       257    index[0]: 0 for TX, 1 for RX               at once, ``run`` clear only
5     register      3                                                 next accepted tick
6     control       1      bit 16: ``run``                            at once
====  ============  =====  =========================================  ===========

Endpoint record (type 1)
^^^^^^^^^^^^^^^^^^^^^^^^

Positions are 32-bit integers in 1/16 mm. Velocities are 32-bit with an LSB of
2^-16 of 1/16 mm per update.

====  =============  ===========  ===========  ===========
Beat  [31:0]         [63:32]      [95:64]      [127:96]
====  =============  ===========  ===========  ===========
1     TX x           TX y         TX z         RX x
2     RX y           RX z         TX vx        TX vy
3     TX vz          RX vx        RX vy        RX vz
====  =============  ===========  ===========  ===========

The record is staged when its last beat is decoded and is taken by the next
accepted tick. A second record for the same link before that tick replaces
the first.

Cluster word (type 2)
^^^^^^^^^^^^^^^^^^^^^

Beat 1 carries bits 127:0 of the 256-bit cluster word and beat 2 bits 255:128.

===========  =====  =====================================================
Bits         Field  Format
===========  =====  =====================================================
47:0         cx     center x, 32-bit integer and 16-bit fraction (1/16 mm)
95:48        cy     center y
143:96       cz     center z
175:144      vx     velocity x, LSB 2^-16 of 1/16 mm per update
207:176      vy     velocity y
239:208      vz     velocity z
255:240      power  unsigned, LSB 2^-15 (0x8000 is 1.0)
===========  =====  =====================================================

Cluster ``c`` serves link ``c[5:4]``. The word is staged in a holding register
when its last beat is decoded, and is written into ``u_cs`` in a cycle in which
the geometry unit does not use the macro and the cluster is not between its
read and its write-back. While rays run, the word therefore applies in the
current update if it is written before the cluster is read, and otherwise in
the next. A second cluster packet waits in the decoder until the holding
register is free, which takes at most 20 core cycles.

Ray table (type 3)
^^^^^^^^^^^^^^^^^^

Beat ``1 + w`` carries word ``w`` (0 to 255) of the table. Word ``w`` of
``u_ray0`` holds rays ``2w`` and ``2w + 1`` of links 0 and 1 (ray numbers 0
to 511), and word ``w`` of ``u_ray1`` rays ``512 + 2w`` and ``513 + 2w``. Ray
``r`` sits in bits ``64 r[0] + 63 : 64 r[0]`` of word ``r[8:1]``.

===========  =========================================================
Bits         Field
===========  =========================================================
15:0         offset x, LSB 1 mm
31:16        offset y, LSB 1 mm
47:32        offset z, LSB 1 mm
63:48        initial phase, turns (unsigned)
===========  =========================================================

Pattern table (type 4)
^^^^^^^^^^^^^^^^^^^^^^

Beat ``1 + w`` carries word ``w``. The 32 x 32 grid holds entry
``e = 32 row + column``, in word ``e[9:2]`` at bits ``32 e[1:0] + 31 : 32 e[1:0]``.
Bits 15:0 of an entry are the gain's I part and bits 31:16 its Q part, both
16-bit with an LSB of 2^-15.

Column ``c`` is the azimuth ``c/32`` turn and row ``r`` the elevation
``-1/4 + r/64`` turn, so row 0 looks straight down, row 16 at the horizon and
row 31 at 84.375 degrees up. The lookup takes the nearest entry, with halves
rounded up, wraps the column and clamps the row::

    column = ((azimuth + 1024) >> 11) mod 32          (azimuth unsigned, 16 bits)
    u      = elevation + 16384                        (elevation signed, 16 bits)
    row    = 0 if u < 0, else min(31, (u + 512) >> 10)

Elevations above 87.19 degrees therefore read row 31, never row 0.

Register packet (type 5)
^^^^^^^^^^^^^^^^^^^^^^^^

====  ====================  ====================  =============  =============
Beat  [31:0]                [63:32]               [95:64]        [127:96]
====  ====================  ====================  =============  =============
1     link 0 reference      link 1 reference      link 2 ref.    link 3 ref.
2     inverse wavelength    delay scale           reserved       reserved
====  ====================  ====================  =============  =============

All are unsigned 32-bit. The inverse wavelength is in turns per 1/16 mm with an
LSB of 2^-32. Only the low 32 bits of its product with the range are used, so
a value written as ``2^32 - x`` gives the opposite phase rotation. The delay
scale is in taps per 1/16 mm with an LSB of 2^-40. A link reference is in taps
with an LSB of 2^-10. The packet is staged when its last beat is decoded and
all six values are taken together by the next accepted tick. Before the first
register packet after a core reset every value is zero.

Control packet (type 6)
^^^^^^^^^^^^^^^^^^^^^^^

Bit 16 of the header is written to ``run`` when the packet is decoded. ``run``
only decides whether ticks are accepted. Setting ``run`` is refused, with a
packet error, while any table is marked incomplete (see below). Clearing it is
always accepted.

A control packet that sets ``run`` while a table is marked incomplete and a
cluster word is still in the holding register waits in the decoder until that
word has been written, and is then judged with the word's mark. The control
packet can therefore follow the last cluster packet on the next beat.

Packet errors
^^^^^^^^^^^^^

A packet is discarded and the packet-error flag is raised when its type is
unknown, when ``s_axis_tlast`` comes before its last beat or is missing on its
last beat, when a ray table or pattern packet arrives with ``run`` set, and
when a control packet asks for ``run`` while a table is incomplete. After an
error the decoder discards beats up to and including the next beat with
``s_axis_tlast``, and the beat after it is taken as a header. A beat whose
``s_axis_tlast`` comes early is itself that beat. Words of a ray or
pattern packet that were written before the error stay written, and the word
on the beat that shows the error is not written.

Tables and the incomplete marks
-------------------------------

Each of the five tables (``u_cs``, ``u_ray0``, ``u_ray1``, ``u_pat_tx``,
``u_pat_rx``) has an incomplete mark.

- A core reset sets every mark, because the macros' contents are unknown at
  power-up and the block cannot tell power-up from a later reset.
- A ray table or pattern header that raises no packet error sets its table's
  mark. A header refused because ``run`` is set, or one that carries
  ``s_axis_tlast``, sets no mark. The mark is cleared when the same packet ends
  without error and no core reset came after its header.
- The cluster mark is cleared when every one of the 64 cluster words has been
  written since the last core reset.

Ray table and pattern words are written only while no ray is in flight. If
``run`` was cleared during an update, the decoder waits until the update's
last tap write is done.

Arithmetic
----------

``N`` is ``CORDIC_ITERATIONS`` (10 in the delivered block). The constants do
not depend on ``N`` within the accepted range of 10 to 14.

=========  ============================================================
Constant   Value
=========  ============================================================
ATAN[i]    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
           (``round(atan(2^-i) / 2 pi x 2^16)`` for i = 0 to 13)
KZ         107922 (``round(K x 2^16)``, K = 1.64676)
RK         96667 (``round(2^18 / K^2)``)
INVK       39797 (``round(2^16 / K)``)
=========  ============================================================

Ray point and legs
^^^^^^^^^^^^^^^^^^

At each accepted tick every cluster of a loaded link is advanced and written
back, each axis modulo 2^48::

    center = center + sign_extend_48(velocity)

The ray uses the advanced center's integer part ``center[47:16]`` (signed,
32 bits) and the active endpoints of its link (see `Update sequence`_)::

    P      = center_int + 16 x offset                 (34-bit signed)
    leg_tx = P - tx                                   (per axis, 34-bit signed)
    leg_rx = P - rx

``tx`` and ``rx`` are the integer parts (bits 47:16) of the link's active
positions. Both legs point from their antenna toward the ray point.

Vectoring CORDIC
^^^^^^^^^^^^^^^^

Each leg takes two passes of the same vectoring iteration on 37-bit signed
``X`` and ``Y`` and a 16-bit angle ``A``::

    for i in 0 .. N-1:
        if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + ATAN[i]
        else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - ATAN[i]

Shifts use the values from before the step. Pass 1 starts from the leg's
``(x, y)``, turned by half a turn when ``x`` is negative::

    if x < 0:  X, Y, A = -x, -y, 0x8000
    else:      X, Y, A =  x,  y, 0
    azimuth    = A after N steps
    horizontal = X after N steps
    zk         = (z x KZ + 2^15) >>> 16

Pass 2 starts from ``X, Y, A = horizontal, zk, 0`` and gives the elevation
(``A``, read as signed) and the scaled range ``R`` (``X``), which is ``K^2``
times the leg length.

Phase and delay
^^^^^^^^^^^^^^^

With ``R_tx`` and ``R_rx`` from the two legs and the ray's initial phase::

    range  = ((R_tx + R_rx) x RK + 2^17) >> 18                  (35 bits)
    phase  = initial + (((range x inverse_wavelength) mod 2^32 + 2^15) >> 16)   mod 2^16
    delay  = (range x delay_scale + 2^29) >> 30                 (37 bits)
    d      = delay - link_reference                             (38-bit signed)
    k      = d >>> 10
    f      = d mod 1024

Gain
^^^^

``(ti, tq)`` is the TX pattern entry at the TX leg's direction and ``(ri, rq)``
the RX pattern entry at the RX leg's direction::

    pi = ti x ri - tq x rq                 (33-bit, exact)
    pq = ti x rq + tq x ri
    gi = sat16((pi x power + 2^29) >>> 30)
    gq = sat16((pq x power + 2^29) >>> 30)

Rotation CORDIC
^^^^^^^^^^^^^^^

The gain is turned by the phase on 22-bit signed ``X`` and ``Y`` with a 16-bit
angle ``Z``::

    X, Y, Z = 16 gi, 16 gq, phase
    if phase[15:14] is 1 or 2:  X, Y, Z = -X, -Y, phase - 0x8000
    for i in 0 .. N-1:
        if Z >= 0 (signed):  X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - ATAN[i]
        else:                X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + ATAN[i]
    oi = sat16((X x INVK + 2^19) >>> 20)
    oq = sat16((Y x INVK + 2^19) >>> 20)

Tap weights
^^^^^^^^^^^

For each of ``oi`` and ``oq``::

    c1 = (o x f + 512) >>> 10
    c0 = o - c1

``c0`` is added to tap ``k`` when ``0 <= k <= 63``, and ``c1`` to tap ``k + 1``
when ``0 <= k + 1 <= 63``. Other contributions are dropped. Each tap holds a
24-bit I sum and a 24-bit Q sum that wrap in two's complement. With at most 256
rays a link and contributions within 16 bits, no sum can overflow.

Output stream
-------------

Every accepted tick produces one set of 128 beats: link 0 to link 3, and for
each link beats ``j = 0`` to 31 carrying taps ``2j`` and ``2j + 1``.

==============  ==========================================================
Field           Content
==============  ==========================================================
tdata[31:0]     tap 2j, I, sign-extended from 24 bits
tdata[63:32]    tap 2j, Q
tdata[95:64]    tap 2j+1, I
tdata[127:96]   tap 2j+1, Q
tlast           set on beat 31 of each link
tuser[1:0]      link
tuser[2]        hold-over: the link took no fresh record at the set's tick
tuser[3]        overrun: a tick was dropped while ``run`` was set
tuser[4]        packet error
==============  ==========================================================

The overrun and packet-error flags collect events from the previous accepted
tick up to and including the cycle in which this set's tick is judged, and are
the same on all 128 beats of the set. The taps of a link that has never
taken a record are zero.

Update sequence
---------------

Endpoints
^^^^^^^^^

Each link has active TX and RX endpoints (48-bit positions with a 16-bit
fraction, 32-bit velocities) and a loaded bit. At an accepted tick, a link with
a staged record takes it (position ``record x 2^16``, velocity as recorded) and
becomes loaded. The beats of a link without one carry the hold-over flag, and
if the link is loaded, each active position advances by its velocity,
sign-extended to 48 bits. A
core reset clears the loaded bits and the staged records. The rays of a link
that is not loaded read no macro and add nothing, and its clusters are not
advanced.

Ticks
^^^^^

The ``tick`` pin is registered, so a tick is judged in the cycle after the pin
is high. It is accepted when all of these hold in that cycle:

- ``run`` is set,
- the clear sweep after the last core reset is done,
- no ray of the previous update is in flight (its last tap write is done),
- the tap bank set that the update will fill has finished draining.

A set has finished draining from the second cycle after the one in which its
last beat is taken, so a tick sampled at the edge that takes that beat finds
it still draining. A record, register or control packet applies at a tick when
``s_axis`` takes its last beat at least 4 core cycles before the ``core_clk``
edge that samples ``tick`` high, with no earlier beat still in the FIFO. A
control packet that sets ``run`` right behind a cluster packet while a table
is marked incomplete needs one core cycle more.

A tick that arrives with ``run`` set and is not accepted is dropped and raises
the overrun flag. A tick with ``run`` clear, or during a core reset or the
clear sweep, is ignored without a flag.

At an accepted tick the staged register packet and endpoint records become
active, then the clusters of loaded links are advanced (a link that takes its
first record at this tick is loaded for it), and rays 0 to 1,023 are
issued, one a core cycle. Ray ``r`` belongs to link ``r[9:8]`` and cluster
``r[9:4]``. When the last tap write of the update is done the filled set is
drained as soon as the previous set has finished draining. Ray 0
is issued 5 cycles after the tick pin, so ray 1,023 leaves the issue stage
1,028 cycles after it. The pipeline from ray issue to the completed tap write takes
``L = 3 N + 31`` cycles (61 at N = 10). No ray of an update is in flight from
``1,028 + L`` cycles after its tick, so with ``m_axis_tready`` held high a tick
is accepted exactly when it comes at least ``3 N + 1,058`` cycles (1,088 at
N = 10) after the last accepted tick. The first beat of the set leaves a few
cycles after the last tap write, about 1,100 cycles after the tick (the bench
reports it as ``update_cycles``).

Each word of the drained set is cleared behind the read, so a set starts from
zero. From the third consecutive ``core_clk`` edge at which ``m_axis_tready``
is high, the beats of a set in progress leave on consecutive cycles for as
long as it stays high. Back-pressure on ``m_axis_tready`` only delays the
drain. A tick is dropped when the set that its update would fill, filled two
updates before, has not finished draining.

Concurrent requests
^^^^^^^^^^^^^^^^^^^

===============================================  =============================================
Meeting                                          Outcome
===============================================  =============================================
cluster word and that cluster's read             the word is written before the read or after
                                                 the write-back, never between them
table word and a ray's read of the same macro    cannot meet: table words wait for no ray in
                                                 flight, and table packets need ``run`` clear
two rays adding to one tap in adjacent cycles    both contributions are added (forwarding)
tick and drain of the set it would fill          tick dropped with overrun
tick judged and a packet decoded in one cycle    the packet applies at the following tick
two records for one link before a tick           the later one is taken
core reset and a transfer between the clocks     see `Resets`_
===============================================  =============================================

Resets
------

Both resets are asynchronous at the pins, active low, and must be asserted
together at power-up. Each is synchronized in its own domain by two flip-flops
and is then used synchronously. Only control state is reset. Datapath
registers are not, and none of them reaches an output before it has been
loaded. A figure of N cycles after a pin changes counts rising edges of the
named clock after the change, and the output has changed after the Nth of
them.

``fabric_rst_n`` alone
^^^^^^^^^^^^^^^^^^^^^^

- ``s_axis_tready`` falls within 3 fabric cycles after the pin falls.
- The FIFO is emptied, on both sides, and the decoder drops the packet it was
  reading. Every beat accepted and not yet read by the decoder is dropped. A
  ray table or pattern packet that is cut this way leaves its table marked
  incomplete.
- The write pointer is reset only while the read side is in reset, and the
  read side leaves its reset only once it has seen the write pointer at zero.
  Between the reset and the first beat accepted after it, the decoder reads no
  beat.
- Configuration, tables, the tap sets and the output stream are not touched.
  A packet cut by a fabric reset raises no packet error.
- ``s_axis_tready`` rises no earlier than 2 and no later than 12 fabric cycles
  after the pin rises, once the core side of the FIFO has been seen to leave
  its reset. The first beat accepted after that is taken as a header.
- The ``s_axis`` source must be reset with ``fabric_rst_n``, as the stream's
  ARESETn, and start again with a header. A source that keeps a mid-packet
  beat offered has it taken as a header.

``core_rst_n`` alone
^^^^^^^^^^^^^^^^^^^^

- ``m_axis_tvalid`` falls within 3 core cycles after the pin falls, and
  ``tick`` is ignored until the clear sweep is done.
- ``s_axis_tready`` falls within 6 fabric cycles after the pin falls and stays
  low until the core side has left its reset.
- No input beat is dropped. The FIFO and the decoder's packet position are not
  reset by a core reset: beats accepted before ``s_axis_tready`` fell wait in
  the FIFO and are decoded after the reset, as the rest of the packet in
  flight. A register or endpoint packet that spans the reset is applied
  whole, and a cluster packet that spans it is written and counts towards the
  cluster mark.
  A ray table or pattern packet that spans it writes all its words, but its
  table stays marked incomplete.
- ``run``, the register values, staged records, loaded bits, the cluster
  holding register, the sequencer, the pipeline valids and the overrun and
  packet-error events not yet reported are cleared, every
  table is marked incomplete, and a clear sweep of 128 cycles writes zero into
  both tap sets.

Minimum lengths
^^^^^^^^^^^^^^^

A reset must be held low for at least 32 core cycles (``core_rst_n``) or 8
fabric cycles (``fabric_rst_n``).

- ``core_rst_n`` must reach the fabric side to lower ``s_axis_tready``: two core
  flip-flops (1.8 ns) and up to three fabric flip-flops (7.5 ns) after the pin,
  9.3 ns in all. 32 core cycles (28.9 ns) cover this three times.
- ``fabric_rst_n`` must empty both sides of the FIFO: two fabric flip-flops
  and the reset request (7.5 ns), three core flip-flops to the read side's hold
  (2.7 ns), and three fabric flip-flops that bring the hold back and reset the
  write pointer (7.5 ns), 17.7 ns in all, within 8 fabric cycles (20 ns). The
  request and the hold keep themselves up from then on, so the rest of the
  sequence does not need the pin.

A shorter pulse on either pin may be missed or may act in part.
