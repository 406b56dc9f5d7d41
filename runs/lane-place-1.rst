lane-place-1: scan_en at 1 GHz
==============================

The first placement of the lane RTL (synthesis key ``14665b9a38d2f91f``,
``NUM_COEFFS`` 32, 114.48 um core) missed setup at SS by 689 ps. Every one of
the worst paths started at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by dsp_clk)
   Endpoint: g_slice[4].u_slice.coeff_terms[27]_reg
    550.0  550.0 v input external delay
     64.8  655.5 v load_slew804/Y (BUFx16f_ASAP7_75t_R)
   ...
     53.3 1589.2 v load_slew712/Y (BUFx16f_ASAP7_75t_R)
                            -688.8   slack (VIOLATED)

The flow leaves ``scan_en`` free so that the shift paths get hold repair, and
the functional SDC then gave it the north input budget at 1 GHz. The net
reaches about 4,900 ``SE`` pins, and repair_design fixed its slew with a chain
of 17 buffers. ``scan_en`` only changes between shift and capture with the
clock at the shift period, and is held low in functional operation, so its
setup check is false in the flow. The flow's copy of the functional SDC now
sets ``set_false_path -setup -from [get_ports scan_en]``, with that reason,
and keeps the hold check. The modes hold ``scan_en`` by case analysis and do
not see the exception.

With the functional paths alone, the same placement had +58 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Placed cells
   * - lane-place-1
     - -688.8
     - -1,329,276
     - 33,258
   * - lane-place-2 (exception added)
     - +27.6
     - 0
     - 33,237

Not checked: the ``scan_en`` transition at capture is timed in neither mode,
because both hold it constant.
