Top placement after the reset and hub changes
=============================================

Run top-place-3 places the top with the RTL of the change that takes the
``rst_n`` pin only into plain registers and the centre's data into plain hub
registers, against the partition's views of its placed database (run
part-place-1c). ``make -f flow/Makefile PART_VIEWS_FROM=place
pcbf_part-views pcbf_top-place pcbf_top-report``, 25 minutes at 4 threads.
Excerpts are in ``12-top-placement.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - SS setup WNS (ps)
     - -159.2
     - +7.0
   * - SS setup TNS (ps)
     - -5,446
     - 0
   * - SS hold WNS (ps)
     - +5.5
     - +11.8
   * - FF hold WNS (ps), before the tree
     - -10.1
     - -15.0
   * - Own cells (registers)
     - 17,775 (3,083)
     - 17,987 (3,162)
   * - SLVT share
     - 17.3%
     - 15.3%
   * - Global-route overflow
     - 0
     - 0
   * - Nets across the spine (of 744 tracks)
     - 170 to 202
     - 158 to 231
   * - Nets across the vertical channel (of 768 tracks)
     - 203 to 252
     - 155 to 239

Clocks are ideal and wires estimated, with the long-life derates. The worst
setup path is now chain 8's last register in the output stream, in the foot,
to ``scan_out[8]`` at the mouth of the vertical channel, about 350 um away,
in functional mode. The path from the pin to the AXI4-Lite slave's own copy
of the reset has 112.6 ps to spare. The worst hold paths at FF end at a
corner-turn SRAM's data inputs, which need 50 ps of hold, and are left to the
repair after the tree.
