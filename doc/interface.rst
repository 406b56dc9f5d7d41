Esraj-VCE interface
===================

These are the ports and registers of ``vce_top`` and of its partition
``vce_lane``. Numbers, formats and the behaviour behind each port are given in
:doc:`specification`.

Ports, register addresses and fields are the same in the derivative at 32
coefficients (:doc:`derivative`). There ``CONFIG`` reads 32 in bits 5:0, a
lane exports eight beats a phase, and load and export slices run from 0 to 7
instead of 0 to 5.

Top-level ports
---------------

The ports on the north edge are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dsp_clk``
     - in
     - 1
     -
     - DSP clock, 1.0 GHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - DSP domain reset, active low, at least 32 ns
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low, at least 32 ns
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``fab_clk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - ``fab_clk``
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``fab_clk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - previous transfer done on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - this slave's transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - OKAY (0) or ERROR (1)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - synchronized resets follow the reset ports
   * - ``scan_in``
     - in
     - 20
     -
     - chain inputs (lane ``n`` chain ``j`` is bit ``4n+j``, top chains 16 to 19)
   * - ``scan_out``
     - out
     - 20
     -
     - chain outputs, numbered as ``scan_in``

Each lane ``N`` (``N`` = 0 to 3) has the following ports on the south edge,
in front of the lane, all on ``dsp_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``laneN_smp_valid``
     - in
     - 1
     - sample valid
   * - ``laneN_smp_sample``
     - in
     - 8
     - received sample, signed
   * - ``laneN_smp_phase``
     - in
     - 6
     - ADC interleave phase
   * - ``laneN_smp_symbols``
     - in
     - 32
     - 16 decided symbols, ``d_i`` in bits ``2i+1:2i``
   * - ``laneN_tbl_valid``
     - out
     - 1
     - table beat valid
   * - ``laneN_tbl_ready``
     - in
     - 1
     - sequence detector takes the beat
   * - ``laneN_tbl_data``
     - out
     - 64
     - eight reference levels
   * - ``laneN_tbl_last``
     - out
     - 1
     - beat 511

Port timing
~~~~~~~~~~~

Delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``laneN_smp_*``
     - 450
     -
   * - ``laneN_tbl_ready``
     - 500
     -
   * - ``laneN_tbl_valid``, ``laneN_tbl_data``, ``laneN_tbl_last``
     -
     - 500
   * - ``ahb_*``
     - 800
     - 900

The minimum input and output delay is 0 ps on every port.

Partition ports
---------------

Every functional port of ``vce_lane`` is registered inside the lane, and the
test ports are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``smp_valid``, ``smp_sample``, ``smp_phase``, ``smp_symbols``
     - in
     - 1, 8, 6, 32
     - south
     - sample port, as at the top
   * - ``dsp_clk``, ``dsp_rst_n``
     - in
     - 1
     - north
     - clock and synchronized reset
   * - ``ctl_adapt``
     - in
     - 1
     - north
     - adapt when high (level)
   * - ``ctl_step``
     - in
     - 4
     - north
     - step setting (level)
   * - ``kld_valid``, ``kld_ready``
     - in, out
     - 1
     - north
     - load beat handshake
   * - ``kld_phase``, ``kld_slice``, ``kld_data``
     - in
     - 6, 4, 64
     - north
     - load beat
   * - ``kxp_req``, ``kxp_phase``
     - in
     - 1, 6
     - north
     - export request, held
   * - ``kxp_valid``, ``kxp_slice``, ``kxp_data``
     - out
     - 1, 4, 64
     - north
     - export beat
   * - ``upd_valid``
     - out
     - 1
     - north
     - one pulse for each admitted sample
   * - ``upd_error``
     - out
     - 9
     - north
     - ``err`` of that sample, zero for a hazard
   * - ``upd_saturated``
     - out
     - 1
     - north
     - a coefficient was clamped in the write-back
   * - ``upd_hazard``
     - out
     - 1
     - north
     - the sample was a hazard and did not write back
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - the lane's four chains

Registers
---------

The register port is AHB-Lite on ``fab_clk``, 32 bits wide. Every register is
a 32-bit word at a word-aligned address. Fields not listed read as zero and
are ignored on write. This is revision 2 of the map, which ``ID`` gives.
Revision 1 (releases 1.0 and 1.1) differs only in ``ID`` and in the counter
clear described under Transfers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x5643_4502 (revision 1: 0x5643_4501)
   * - 0x004
     - ``CONFIG``
     - RO
     - fabric
     - [5:0] ``NUM_COEFFS``, [11:8] number of lanes (4)
   * - 0x008
     - ``STATUS``
     - RO
     - fabric
     - [0] DSP domain in reset, [1] a command is in flight, from the last
       data-phase cycle of its ``LANE_CTL`` write
   * - 0x010 + 4N
     - ``LANE_CTL[N]``
     - RW
     - fabric
     - [0] ``adapt``, [7:4] ``step``, reset value 0
   * - 0x020
     - ``KLD_DATA_LO``
     - RW
     - fabric
     - load beat bits 31:0, reset value 0
   * - 0x024
     - ``KLD_DATA_HI``
     - RW
     - fabric
     - load beat bits 63:32, reset value 0
   * - 0x028
     - ``KLD_CMD``
     - WO
     - DSP
     - [1:0] lane, [13:8] phase, [19:16] slice. A write sends one load beat
   * - 0x030
     - ``XP_CMD``
     - WO
     - DSP
     - [1:0] lane, [13:8] phase, [19:16] slice. A write starts a readback
   * - 0x034
     - ``XP_STATUS``
     - RO
     - DSP
     - [0] done, [1] withdrawn, [2] busy, reset value 0 (DSP reset)
   * - 0x038
     - ``XP_DATA_LO``
     - RO
     - DSP
     - readback bits 31:0, reset value 0 (DSP reset)
   * - 0x03C
     - ``XP_DATA_HI``
     - RO
     - DSP
     - readback bits 63:32, reset value 0 (DSP reset)
   * - 0x040
     - ``TBL_CTL``
     - WO
     - DSP
     - [3:0] request a stream of lane N (one bit a lane)
   * - 0x044
     - ``TBL_STATUS``
     - RO
     - DSP
     - [3:0] table complete, [7:4] stream requested or running
   * - 0x100 + 16N
     - ``UPD_COUNT[N]``
     - RO, W clears
     - DSP
     - write-backs
   * - 0x104 + 16N
     - ``HAZ_COUNT[N]``
     - RO, W clears
     - DSP
     - hazards
   * - 0x108 + 16N
     - ``SAT_COUNT[N]``
     - RO, W clears
     - DSP
     - write-backs with a clamped coefficient
   * - 0x10C + 16N
     - ``ERR_SUM[N]``
     - RO, W clears
     - DSP
     - sum of ``|err|`` over write-backs

Transfers
~~~~~~~~~

- Fabric-side registers answer with no wait state.
- A write to ``LANE_CTL[N]`` completes at once, and the new value is sent to
  lane ``N`` as a command. If a command is in flight, the write waits for it.
- An access to a DSP-side register waits, with ``ahb_hreadyout`` low, until the
  DSP side answers. A ``KLD_CMD`` write is answered once the lane has taken the
  beat. Other writes and reads are answered once the DSP side has acted.
- ``XP_CMD`` clears ``done`` and ``withdrawn`` and sets ``busy``. ``busy``
  falls when the readback is captured (``done``) or withdrawn.
- A write to any of the four counter addresses of lane ``N`` clears
  ``UPD_COUNT[N]``, ``HAZ_COUNT[N]``, ``SAT_COUNT[N]`` and ``ERR_SUM[N]``
  together, and the write data is not used. It is a DSP-side access and ends
  OKAY once the DSP side has cleared them. The counters of the other lanes are
  not changed. Revision 1 ignores such a write and ends it OKAY.
- Writing any other read-only register is ignored and ends OKAY with no wait
  state. On the DSP-side ones (``XP_STATUS``, ``XP_DATA_LO``, ``XP_DATA_HI``,
  ``TBL_STATUS``) such a write ends with ERROR while the DSP domain is in
  reset, as below.
- A read of a write-only register returns zero with no wait state and has no
  effect. Like any DSP-side access, it ends with ERROR while ``STATUS[0]`` is
  set.

ERROR responses
~~~~~~~~~~~~~~~

The following transfers end with the two-cycle ERROR response of AHB-Lite:

- an address outside the map
- ``hsize`` other than 2, or ``haddr[1:0]`` not zero
- any access to a DSP-side register whose address phase finds ``STATUS[0]``
  set, and an access that is still waiting when ``STATUS[0]`` rises. An
  access whose answer reaches the fabric side first ends OKAY. A ``KLD_CMD``
  that ends with ERROR because ``STATUS[0]`` rose may already have written its
  beat, so software loads it again.
- a ``KLD_CMD`` write while ``LANE_CTL[lane].adapt`` is 1
- a ``KLD_CMD`` or ``XP_CMD`` write whose slice is ``NUM_COEFFS/4`` or more
- any transfer whose address phase is sampled while the register slave is in
  reset, which it leaves four ``fab_clk`` edges after ``fab_rst_n`` rises
  (five when the release falls within a flop's setup window of an edge)

Apart from that load beat, none of these transfers has any effect.

IDLE and BUSY transfers end OKAY with no wait state. ``SEQ`` is treated as
``NONSEQ``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Kernel macro word
     - sample read and update write-back
     - Never at one edge, because a sample whose phase is in flight is a hazard and reads nothing.
   * - Kernel macro word
     - load write and update write-back
     - Never, because loads are taken only in IDLE, after DRAIN.
   * - Kernel macro word
     - export direct read and load write
     - Never at one edge. The lane issues no direct read at a load write, and the top serves loads and exports one at a time.
   * - Kernel macro
     - export capture and update write-back of the same phase
     - The export carries the kernel set after that write-back.
   * - Lane path
     - control, load beats, export requests
     - Taken in issue order. A load beat waits for ``kld_ready``.
   * - Export collector
     - builder export and software readback
     - One at a time. A waiting readback goes before the builder's next request.
   * - Export collector
     - an ``XP_CMD`` write while ``busy`` is set
     - The write waits until the readback in progress is captured or withdrawn, then starts its own.
   * - Table macro
     - builder write and stream read
     - The write goes first and the read waits one cycle.
   * - Table phase
     - builder write and a running stream
     - The builder writes only phases that the stream has sent.
   * - Table port
     - ``TBL_CTL`` for a lane whose stream is requested or running
     - Merged with a request that has not started. After a running stream, one more stream follows.
   * - Command handshake
     - two AHB accesses needing the DSP side
     - The second waits on the bus until the first is answered.
   * - Any DSP-side access
     - ``dsp_rst_n``
     - ERROR, as listed above.
   * - Command handshake
     - ``fab_rst_n``
     - The command not yet taken is dropped, and the bus transfer ends with the reset.
   * - Lane ``N``'s counters
     - a clear and an event (write-back, hazard or clamped write-back) of lane ``N`` counted at the same ``dsp_clk`` edge
     - The clear wins. All four counters read zero after that edge, and the event is counted in neither interval, by every counter alike. Events counted at later edges count from zero.
   * - Lane ``N``'s counters
     - a clear and a counter at 2^32 - 1
     - Cleared to zero.
   * - Lane ``N``'s counters
     - a clear and a control value for lane ``N`` sent just before it
     - The clear acts when the DSP side takes it, outside the lane's ordered path, so write-backs of samples admitted under the old value can still be counted after it (see the specification, Status counters).
   * - Command handshake
     - a clear and a read of a counter, of the same lane or another, or clears of two lanes
     - One at a time, in bus order. The second waits on the bus until the first is answered, and a read after a clear returns only what was counted after the clear.
   * - Lane ``N``'s counters
     - a clear and ``dsp_rst_n``
     - The reset clears the counters in any case. The clear ends with ERROR, or OKAY if its answer reached the fabric side first.
   * - Lane ``N``'s counters
     - a clear and ``fab_rst_n``
     - A clear that the DSP side has taken has cleared all four counters. One not yet taken is dropped, and the counters keep counting. The bus transfer ends with the reset, and no clear acts after the reset ends. With both resets asserted, the counters are zero and the transfer ends with the fabric reset.
