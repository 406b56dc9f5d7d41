Esraj-VCE integration notes
===========================

These notes are for the chip team that places ``vce_top`` beside the lane
equalizers and the sequence detectors. Ports and registers are in
:doc:`interface`, the function in :doc:`specification`.

Clocks and resets
-----------------

- ``dsp_clk`` (1.0 GHz) and ``fab_clk`` (500 MHz) are asynchronous. The block
  synchronizes everything that crosses between them, so no timing relation is
  needed outside it.
- Both resets may be asserted asynchronously. Each must be held low for at
  least 32 ns. They may be asserted alone or together, in any order.
- The sequence detector of each lane must be reset with ``dsp_rst_n``. A DSP
  reset ends a running table stream without ``tbl_last``, and only a detector
  that is reset at the same time discards the partial table.
- Scan uses ``scan_en``, ``test_mode`` and 20 chains. In ``test_mode`` the
  synchronized resets follow the reset ports, so the tester controls them.

Bring-up sequence
-----------------

The kernel macros and table macros are not cleared by any reset. After
power-up:

1. Release both resets.
2. For each lane, keep ``LANE_CTL[N].adapt`` at 0 and load all 64 kernel sets
   (``NUM_COEFFS/4`` beats each) through ``KLD_DATA_LO``, ``KLD_DATA_HI`` and
   ``KLD_CMD``. Zero kernels are a valid start.
3. Set ``LANE_CTL[N]`` to the wanted step and ``adapt`` = 1. The lane starts
   adapting once the table builder has completed one pass over its new
   kernels (``TBL_STATUS`` shows the complete flag).
4. Request a table stream with ``TBL_CTL`` whenever the detector needs new
   reference levels.

To load new kernels later, clear ``adapt`` first. A ``KLD_CMD`` write to a
lane whose ``adapt`` is 1 ends with ERROR, so a load can never be stuck behind
the lane's own adaptation.

After a DSP reset the kernels are still in place, the lane control values are
sent again by the block itself, and the lanes resume adapting after one
builder pass. After a fabric reset the control registers are at their reset
values and the lanes drain to IDLE.

Table streams
-------------

A stream is 512 beats of 64 bits with ``tbl_valid``, ``tbl_ready`` and
``tbl_last``, in the phase and pattern order of the specification. ``tbl_ready``
may be held high or toggled. Every stream is one consistent table, built from
kernels that were all captured after the last kernel load.

Port timing
-----------

The sample ports expect their data 450 ps after the clock at the block's
registers, and the table-load outputs must be captured with 500 ps of output
delay. The AHB-Lite port has 800 ps of input and 900 ps of output delay on
``fab_clk``. The equalizer and the detectors exchange these ports without a
retiming stage, so ``dsp_clk`` must reach them with the same insertion delay as
the block (at most 595 ps from the ``dsp_clk`` port).
