Top on the routed tile's views
==============================

Run c4 repeated the top from synthesis through global route on the views
written from the routed tile (p5 final: its own clock tree inside, so the
clk pin carries the first tree stage and not 1,331 fF of flops). The scripts
are those of a248106.

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF in brackets)
     - c3, placed tile views
     - c4, routed tile views
     - Limit
   * - Insertion from the block pin
     - 930.6 ps (606.4)
     - 464.5 ps (305.6)
     - 595 ps
   * - Skew across strip registers and tiles
     - 105.8 ps (87.0)
     - 69.0 ps (64.1)
     - 100 ps
   * - Strip to u_tile_r0c0 / u_tile_r1c0
     - 75.5 / 56.6 ps
     - 8.2 / 10.9 ps
     - 40 ps
   * - Worst neighbouring tiles
     - 19.1 ps
     - 19.1 ps
     - 40 ps
   * - Setup WNS / TNS after global route
     - -35.9 / -816.6 ps
     - -0.30 / -0.34 ps
     -
   * - Hold at FF after global route
     - +3.9 ps
     - +20.0 ps
     -
   * - Overflow
     - 0
     - 0
     -

The balance needed three rounds instead of a 32-buffer chain ahead of the
strip's tree, and global route's hold repair added 70 buffers. The worst setup
path, -0.30 ps, runs from ``u_replay/pass_end[1]`` into
``u_axis_in/hold_data[43]``, the input-ready cone that also led run t1. No
slew, capacitance or fanout violation remains at global route.

The clock figures come from ``make cse-report-clock``, which covers every
strip register and each tile's clk pin plus the latency inside the tile from
its view. The registers inside the tiles are not read one by one there; the
project's measure across both levels with flat timing is still to come.

Detailed routing of c4 was started at the end of the session.
