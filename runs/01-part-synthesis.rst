Partition synthesis at full size
================================

``make -f flow/Makefile pcbf_part-synth`` on the full partition RTL with
``BEAM_LANES`` = 2: Yosys with the slang front end, mapped at SS with LVT and
SLVT, the adder map off, ``-noabc`` in the generic pass, hierarchy kept down to
the smallest module (``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` =
0), DFFHQx4 in the don't-use list and an ABC target of 700 ps.

The partition came out at two and a half times the plan's 26,000 cells. The
beam lanes are the bulk of it: each lane's multiplies (phase, weights and the
two 32 x 12 products of the visibility word, all split into partial products)
give 12,000 to 12,700 cells, and ``pcbf_steer_scale``, which scales *u*, *v*
and the tapers by the channel entry, another 8,100.

.. code-block:: text

       64241 1.36E+04 pcbf_part
         659   74.198 pcbf_bc_input$pcbf_part.u_bc_input
        1958  253.984 pcbf_beam_ctrl$pcbf_part.u_beam_ctrl
       12228 1.45E+03 pcbf_beam_lane$pcbf_part.g_beam_lane[0].u_beam_lane
       12741  1.5E+03 pcbf_beam_lane$pcbf_part.g_beam_lane[1].u_beam_lane
        8149 1.02E+03 pcbf_steer_scale$pcbf_part.u_steer_scale
        4476  646.463 pcbf_vis_accum$pcbf_part.u_vis_accum
        2630  376.412 pcbf_vis_banks$pcbf_part.u_vis_banks
        2998  360.549 pcbf_xsel$pcbf_part.u_xsel
      Chip area for top module '\pcbf_part': 13629.445040
        of which used for sequential elements: 1785.466800 (13.10%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Cells (macros aside)
     - 26,000 placed
     - 64,232
   * - Registers
     - 8 chains of about 600
     - 6,123 (all DFFHQNx1, LVT)
   * - Clock gates
     -
     - 46
   * - SLVT share
     - at most 25%
     - 19.6%
   * - Cell area
     - 4,900 um2 after repair
     - 7,896 um2

The four register copies of the broadcast in ``pcbf_bc_input`` did not survive.
They are written in one module, and Yosys merged them into one bank of 128
flops, which drives the four copies' loads through 384 buffers:

.. code-block:: text

   384   BUFx2_ASAP7_75t_L
   136   DFFHQNx1_ASAP7_75t_L

The kept hierarchy separates only registers in different instances, so the
copies need a module of their own, instantiated once for each lane group.

The core was sized from these figures rather than the plan's: 8,200 um2 of
cells after the scan swap, about 1,200 um2 more from repair, hold buffers and
the tree, and 5,852 um2 of banks and table make 170.2 x 175.0 um at the
specification's 52%, where the plan had 142 x 147 um. The top's array grows by
the same proportion.

Not settled here: whether the RTL should shrink (one lane, or narrower
products) to come nearer the planned size. The synthesized netlist stays under
sign-off's allowance of 1.5 times the locked 52,000 cells (78,000), but the
placed partition is above 52,000.
