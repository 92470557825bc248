Reference of the port budgets
=============================

The top's constraints count the port budgets from ``[at_mean_arrival clk]``.
Release 1.0's documents gave sign-off's clock latency of 350.7 ps at SS as the
mean over the port registers, and flat timing's late mean of 376.6 ps beside
it, 26 ps apart and untraced. ``make port-reference`` times the 1.0 build at
SS in ``func`` twice: as sign-off reads the block (the top's database with the
tile's view, in OpenROAD) and flat (both netlists and parasitics, in
OpenSTA). Each session lists the registers that ``at_mean_arrival`` counts
with their early, late and middle arrivals, and reads the reference that the
timer used from the setup paths of every stream.

``at_mean_arrival`` takes the middle of the early and the late arrival at
every register that it counts and picks the register whose middle lies
nearest the mean of them. Its clock pin becomes the ``-reference_pin`` of every
port delay, and the timer counts maximum delays from the late arrival there
and minimum delays from the early one. In OpenROAD it leaves blocks out, so
sign-off counts the 2,941 strip flops. OpenSTA has no such distinction, so the
flat session counts every flop and the four SRAM clock pins.

.. list-table:: Reference register at SS, 1.0 (ps)
   :header-rows: 1

   * - Session
     - Counted
     - Reference pin
     - Early
     - Late
     - Middle
   * - as sign-off reads the block
     - 2,941 flops
     - ``u_config/reach_triple[2]$_SDFFE_PN0P_/CLK``
     - 325.69
     - 375.71
     - 350.70
   * - flat
     - 29,565 flops, 4 SRAMs
     - ``u_tile_r1c3/g_point[2].u_point/table_triple[6]$_DFF_P_/CLK``
     - 325.03
     - 376.74
     - 350.88

Sign-off's 350.70 ps and its reference pin are exactly the session's
(``sta.tsv`` of sign-off's timing check: ``reference clk
u_config/reach_triple[2]$_SDFFE_PN0P_/CLK 0.350701``). The 26 ps is therefore
25.0 ps between the middle and the late arrival at the reference register,
which the 5% derates open along the whole tree, and 0.9 ps from the registers
each mean counts. Taken the same way the two sessions agree within 1.1 ps.
On sign-off's own SS parasitics the view session gives the same figures, so
the extraction plays no part. Sign-off's port skew of 16.0 ps is the distance
of the farthest port register (``u_streamer/skid_data[50]``, 366.7 ps) from
the middle, not a spread around a mean of the port registers.

Every stream counts from the same reference, whatever its own registers'
arrival. The ideal clock edge reaches the ``clk`` pin through the constraints'
``BUFx4`` at 23.45 ps late and 19.81 ps early, so setup budgets count from
352.3 ps after the late edge at the pin. The integration notes turn that into
delays at the macro's pins for each stream. The bad case reads the
constraints before the clock tree exists, so that the port delays get no
reference pin, and the measurement stops. Only SS was measured. Release 1.1
repeats the measurement on its own build (``20-release-1.1.rst``).
