Sorell-CMM interface
====================

Sorell-CMM receives calorimeter energy maps and muon candidates from the
receive PHY and returns one 96-bit match result for every candidate. This note
gives every port, word format and ordering rule that is seen at the pins of
``sorell_cmm``, of ``cmm_slice`` and of the PHY black box. The testbench and the
reference model are written from it.

All logic runs on the rising edge of ``clk``. There is no backpressure
anywhere. Bits are numbered from 0 (least significant).

Conventions
-----------

* A *word* is one 64-bit transfer on a PHY channel, qualified by its
  ``rx_valid`` bit.
* A word is *launched* at clock edge L when the PHY drives it on its pins
  right after edge L. The PHY interface captures it at edge L+1.
* Cycle counts below are counted from the launch edge at the PHY pins.
* Counters saturate at their all-ones value. They clear only on reset.

Top level ports (``sorell_cmm``)
--------------------------------

The PHY lanes land on the PHY's own bumps, so they are not ports of the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``result_valid``
     - out
     - 1
     - a result leaves in this cycle
   * - ``result_data``
     - out
     - 96
     - result word; all zeros when ``result_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 27
     - scan chain inputs (chains 0 to 23 run through the slices, three each; 24 to 26 are the top's)
   * - ``scan_out``
     - out
     - 27
     - scan chain outputs

Receive PHY (``cmm_rx_phy``, instance ``u_phy``)
------------------------------------------------

Nine channels leave the PHY. Channels 0 to 7 carry the maps of slices 0 to 7.
Channel 8 carries candidates, configuration packets and status requests.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - PHY clock pin, 120 ps internal insertion
   * - ``rx_valid``
     - out
     - 9
     - bit i qualifies the word on channel i
   * - ``rx_sof``
     - out
     - 9
     - start of frame on channel i (read on channels 0 to 7 only)
   * - ``rx_data``
     - out
     - 576
     - channel i on bits ``64*i+63`` to ``64*i``
   * - ``ctl_lane_en``
     - in
     - 9
     - lane enables; a disabled lane drives ``rx_valid`` low
   * - ``ctl_eq_boost``
     - in
     - 4
     - receiver equaliser setting, not otherwise used by the core
   * - ``stat_lock``
     - out
     - 9
     - lane locked
   * - ``VDD_PHY``, ``VSS``
     - supply
     -
     - PHY supply and ground

Outputs are valid 240 ps after the clock pin and held 50 ps at every corner.
Control inputs need 80 ps of setup and 25 ps of hold at every corner. The
120 ps insertion is inside these figures.

Map channels (0 to 7)
---------------------

A map frame is one header word, marked by ``rx_sof``, followed by 512 data
words. Words of a frame may have gaps between them.

.. list-table:: Map header word (``rx_sof`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - event id
   * - 10:8
     - sector number, carried for the sender's checks and not read by the core
   * - others
     - ignored

Data word n (0 to 511) holds the tower block at block coordinates
eb = n[8:4] (eta block, 0 to 31) and pb = n[3:0] (phi block, 0 to 15). A block
holds the towers at eta 2eb and 2eb+1 and local phi 2pb and 2pb+1.

.. list-table:: Map data word
   :header-rows: 1

   * - bits
     - tower
   * - 15:0
     - eta 2eb, phi 2pb
   * - 31:16
     - eta 2eb+1, phi 2pb
   * - 47:32
     - eta 2eb, phi 2pb+1
   * - 63:48
     - eta 2eb+1, phi 2pb+1

Each tower is 16 bits: EM energy in bits 7:0 and hadronic energy in bits 15:8.

The slice map is 64 eta by 32 local phi columns. Local column 0 overlaps the
last owned column of the sector below, local columns 1 to 30 are owned, and
local column 31 overlaps the first owned column of the sector above. The
sender fills the overlap columns (sector 0 and 7 wrap around in phi).

Channel 8 words
---------------

Bits 63:62 of every channel-8 word give its kind, so the stream realigns after
any loss. ``rx_sof`` is not read on channel 8.

.. list-table::
   :header-rows: 1

   * - bits 63:62
     - kind
   * - 00
     - candidate
   * - 01
     - packet header
   * - 10
     - packet data
   * - 11
     - status request

.. list-table:: Candidate word
   :header-rows: 1

   * - bits
     - field
   * - 61:58
     - event id
   * - 57:50
     - phi, global tower column 0 to 239
   * - 49:44
     - eta, tower row 0 to 63
   * - 43:41
     - pT bin
   * - 40
     - charge
   * - 39:24
     - tag, returned in the result
   * - 23:0
     - ignored

A candidate belongs to sector s = phi div 30 and to local column
phi - 30s + 1 of that slice's map. A candidate with phi of 240 or more is
dropped at the distributor and counted (``bad_cand``). It gets no result.

.. list-table:: Packet header word
   :header-rows: 1

   * - bits
     - field
   * - 61:60
     - target: 00 path table, 01 thresholds, 10 PHY controls, 11 reserved
   * - 59:52
     - slice mask, bit s selects slice s (path table and thresholds)
   * - 51:44
     - path-table index
   * - others
     - ignored

A path-table packet has two data words, a threshold packet and a PHY-control
packet one each. A header with the reserved target opens no packet and is
counted (``bad_header``).

.. list-table:: Packet data payloads (data word bits 61:0)
   :header-rows: 1

   * - packet
     - data word
     - payload
   * - path table
     - first
     - bit 52 entry valid, bits 51:0 crossing-1 record
   * - path table
     - second
     - bits 51:0 crossing-2 record
   * - thresholds
     - only
     - bits 11:0 EM veto threshold, bits 23:12 hadronic veto threshold
   * - PHY controls
     - only
     - bits 7:0 ``ctl_lane_en[7:0]``, bits 12:9 ``ctl_eq_boost``; bit 8 is
       ignored and ``ctl_lane_en[8]`` stays 1, so channel 8 is never disabled

Bits of a payload that the table does not name are ignored.

.. list-table:: Crossing record (52 bits)
   :header-rows: 1

   * - bits
     - field
   * - 51:46
     - eta offset of the crossing tower, two's complement (-32 to 31)
   * - 45:40
     - phi offset of the crossing tower, two's complement (-32 to 31)
   * - 39:30
     - EM minimum-ionizing window, low bound
   * - 29:20
     - EM window, high bound
   * - 19:10
     - hadronic window, low bound
   * - 9:0
     - hadronic window, high bound

.. list-table:: Status request word
   :header-rows: 1

   * - bits
     - field
   * - 61:58
     - selector: 0 to 7 a slice, 8 the top, 9 to 15 no source (payload zero)
   * - 39:24
     - tag, returned in the result
   * - others
     - ignored

Packet rules
~~~~~~~~~~~~

* A header opens a packet. A data word belongs to the open packet. When the
  packet has all its data words it is committed and closed.
* A data word with no open packet is dropped and counted (``orphan_data``).
* A header, candidate or status request that arrives while a packet is open
  abandons that packet (``abandoned`` counts it). A header then opens its own
  packet. Reset also abandons an open packet, uncounted.
* A write, and for the path table its written bit, takes effect only when the
  packet is complete. An abandoned packet changes nothing.
* The slice mask may select any set of slices, including none.

Configuration order
~~~~~~~~~~~~~~~~~~~

Each candidate uses the configuration in force at its place in the channel-8
stream: a write affects exactly the candidates launched after the last data
word of its packet, and none launched before it. This holds for path-table
entries, their written bits and thresholds alike. PHY-control writes reach the
PHY pins three edges after the launch of their data word.

Results
-------

One result word leaves for each candidate and each status request that is
not dropped (by reset, or for phi of 240 or more), exactly
13 clock edges after its launch at the PHY pins (the word launched at edge L
leaves on ``result_valid`` and ``result_data`` right after edge L+13). Results
leave in launch order. Since channel 8 carries one word per cycle, at most one
result leaves in any cycle.

.. list-table:: Candidate result (``result_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95
     - kind, 0
   * - 94
     - ``veto``
   * - 93:90
     - event id
   * - 89:82
     - phi as received
   * - 81:76
     - eta
   * - 75:73
     - pT bin
   * - 72
     - charge
   * - 71:56
     - tag
   * - 55:54
     - quality
   * - 53
     - ``map_miss``
   * - 52
     - ``path_miss``
   * - 51
     - ``off_map1``
   * - 50
     - ``off_map2``
   * - 49
     - ``mip1``
   * - 48
     - ``mip2``
   * - 47:36
     - EM sum, crossing 1
   * - 35:24
     - hadronic sum, crossing 1
   * - 23:12
     - EM sum, crossing 2
   * - 11:0
     - hadronic sum, crossing 2

.. list-table:: Status result (``result_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95
     - kind, 1
   * - 93:90
     - selector
   * - 71:56
     - tag
   * - 47:0
     - payload, below
   * - others
     - zero

.. list-table:: Status payload
   :header-rows: 1

   * - selector
     - bits
     - field
   * - 0 to 7
     - 7:0
     - ``dropped`` map words of that slice
   * - 0 to 7
     - 15:8
     - ``short`` frames of that slice
   * - 0 to 7
     - 21:16
     - set 0: state in 21:20, event id in 19:16
   * - 0 to 7
     - 27:22
     - set 1: state in 27:26, event id in 25:22
   * - 8
     - 7:0
     - ``orphan_data``
   * - 8
     - 15:8
     - ``abandoned``
   * - 8
     - 23:16
     - ``bad_header``
   * - 8
     - 31:24
     - ``bad_cand``
   * - 8
     - 40:32
     - PHY ``stat_lock`` as the PHY interface captures it at edge R+10, for
       a request launched at edge R

Set states are 0 empty, 1 filling and 2 complete. The event id of a set is 0
after reset and otherwise that of the last header written to the set; a set
emptied by a short frame keeps it. A status request launched at edge R shows
each counter and set state as it stands after every word launched up to one
fixed edge and before any word launched later, never part of one word's
effect: the slice
fields (counters and set states) after every word launched up to edge R+3, and
the top's four counters after every word launched up to edge R+8.

Matching
--------

For a candidate at eta e and local column c, with path-table entry
P = table[{charge, pT bin, e[5:2]}], crossing k (1 or 2) has its crossing tower
at eta e + deta_k and local column c + dphi_k, from the crossing record k.

The window of crossing k is the set of towers

* ``WINDOW`` = 3: eta from e_k - 1 to e_k + 1 and column from c_k - 1 to c_k + 1
* ``WINDOW`` = 2: eta from e_k to e_k + 1 and column from c_k to c_k + 1

where (e_k, c_k) is the crossing tower. A tower is on the map when its eta is
0 to 63 and its column 0 to 31. A tower off the map counts zero in the sums.

.. list-table:: Result fields
   :header-rows: 1

   * - field
     - value
   * - ``map_miss``
     - the candidate's buffer set (event id bit 0) is not complete, or holds another event id
   * - ``path_miss``
     - the entry was never written since reset, or its valid bit is 0
   * - ``off_map1``, ``off_map2``
     - some tower of that window is off the map
   * - EM and hadronic sums
     - sum over the window's towers on the map
   * - ``mip1``, ``mip2``
     - window on the map, and low <= EM sum <= high and low <= hadronic sum <= high for that crossing
   * - ``veto``
     - some EM sum above the EM veto threshold, or some hadronic sum above the hadronic veto threshold
   * - quality
     - 0 if ``map_miss``, ``path_miss`` or ``veto``; else 1 + ``mip1`` + ``mip2``

With ``map_miss`` or ``path_miss`` set, the sums, ``off_map``, ``mip`` and
``veto`` fields are all zero. Bounds and thresholds are compared as unsigned
12-bit values. After reset both thresholds are 4095, so nothing is vetoed.

Map buffers and event order
---------------------------

Each slice has two buffer sets. The frame of event e fills set e[0]. Each set
holds a state (empty, filling, complete) and the event id of its frame.

* A header of event e sets set e[0] to filling with id e and restarts the word
  count at 0. If a frame is filling at that moment (in either set), it is
  short: its set becomes empty and ``short`` counts it. A header for the set
  that is being filled counts the same way.
* Data word 511 of a frame sets its set to complete.
* At the first launch edge at which the PHY holds map lane s off (the fourth
  edge after the data word of the PHY-control write that disables it), a
  frame that is filling in slice s is short: its set becomes empty and
  ``short`` counts it, in launch order as a map word of that edge. Words that
  arrive after the lane is enabled again and before the next header are
  dropped and counted in ``dropped``.
* A data word with no frame filling (after word 511, or before any header) is
  dropped and counted in ``dropped``.

Order between channels follows launch order at the PHY pins, equally in every
slice. A candidate launched at edge C sees the effect of every map word
launched at an edge before C, and of none launched at C or later. This covers
the set state, the event id and the data words alike. The distributor delays
the map words of nearer slice columns, so that every slice updates its sets
seven edges after launch, at the edge at which a candidate launched at the
same edge reads the map.

A write and a read never need the same macro in one cycle for a candidate
that gets no ``map_miss``, since such a candidate reads only a complete set.
When a write meets the read of a candidate that has ``map_miss``, the write
wins and the read data is discarded.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port and
fanned out through registers of equal depth to every unit. If r is the first
edge at which ``rst_n`` is sampled high, every unit leaves reset at edge r+3.
A word launched at the PHY pins at edge r+3 or later is processed. If a is
the first edge at which ``rst_n`` is sampled low, every unit enters reset at
edge a+3, so a word launched at edge a-10 or earlier still leaves its result,
and a word launched from edge a-9 to edge r+2 gets no result. What such a word
changes before the units enter reset, the reset clears: it shows only in the
fields of a status request launched before it, up to that request's cuts (see
Results), and on the PHY control pins, up to edge a+3.

The minimum reset length is 4 cycles of ``rst_n`` low. It covers the port
register, two fan-out stages, the slice reset register, the cycle that the
slice root clock gate needs to open, and one clock edge at every gated
register. Reset clears the buffer set states and ids, word counters, staged
packets, written-entry maps, thresholds (to 4095), PHY controls (lanes
enabled, ``ctl_eq_boost`` = 0), counters and every pipeline valid. It does not
clear the SRAM contents. On the PHY control pins, a PHY-control write whose
data word is launched at edge a or earlier shows at L+3 as usual (so as late
as a+3), and the reset values show from edge a+4 until the first write after
reset.

Slice ports (``cmm_slice``)
---------------------------

Every slice input and output is registered at the slice boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and synchronous reset from the top's reset tree
   * - ``map_valid``, ``map_sof``, ``map_data``
     - in
     - 1, 1, 64
     - map words, as on the PHY channel
   * - ``map_lane_off``
     - in
     - 1
     - the PHY held this slice's map lane off at the launch edge of this word slot
   * - ``cand_valid``, ``cand_kind``, ``cand_data``
     - in
     - 1, 2, 64
     - slice bus, below
   * - ``res_valid``, ``res_data``
     - out
     - 1, 96
     - candidate result, format as at the top
   * - ``stat_dropped``, ``stat_short``
     - out
     - 8, 8
     - counters
   * - ``stat_set0``, ``stat_set1``
     - out
     - 6, 6
     - {state, event id} of each set
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan

.. list-table:: Slice bus kinds (``cand_kind``)
   :header-rows: 1

   * - code
     - word
   * - 00
     - candidate; bits 23:19 hold the local column, other bits as received
   * - 01
     - packet header, as received
   * - 10
     - packet data that is not the packet's last
   * - 11
     - last packet data word

The top sends a candidate only to its own slice and sends packet words only to
the slices in the mask, and only while the packet is open. A slice stages a
header and a first data word, and commits on the last data word if it holds
the header (and, for the path table, the first data word). A candidate or a
header clears the stage.

Slice latencies from the slice pins: a map word at the map input register
(edge 6 after launch) updates the set and SRAMs at edge 7. A candidate at the
candidate input register (edge 3) reads the path table at edge 4, the map at
edge 7 and leaves ``res_valid`` at edge 11. A path-table write commits at edge
4 in the slot of its last data word, and a threshold write at edge 11.
