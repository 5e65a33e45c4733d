.. ----------------------------------------------------------------------------
.. top-place-3.rst  Fabric paths through the west-end region
.. ----------------------------------------------------------------------------

=====================================================
top-place-3: fabric paths through the west-end region
=====================================================

The top of run top-place-2 was placed at -70.8 ps and TNS -0.62 ns, with
every failing endpoint a return stream output in fclk. The worst path left a
flop at the west edge, turned east to a gate on the far side of the west
area and came back to its pin:

::

  Startpoint: g_egress[2].u_egress.slice_base_q[1]   (x 4.8, y 240.6)
  Endpoint:   ret_id[148]                            (x 0.0, y 178.1)
     180.3  QN, 19.8 fF                 SDFHx1
     280.8  _109597_ (INVx1)            x 112.3
     449.1  rebuffer47626 (BUFx2)       x 112.3
     509.1  ret_id[148] (out)
     -70.8  slack (VIOLATED)

The detailed placer keeps every cell that is not in a region's group out of
the region. The region of run top-place-2 held only the fclk and aclk
registers and covered the whole west area, so every gate, port buffer and
repair buffer of a fabric path stood on its east edge at x = 112.3 um, and
each path crossed the west area twice. The return FIFOs' read sides were
close behind (ret_ready to the read pointers at +40 ps).

The region now takes the gates between these registers and their pins as
well, found by the timer's fan-in of the registers' D and ENA pins and of
the fabric and APB outputs, and its fan-out from the fabric and APB inputs.
Gates in front of synchronizer first stages are not followed, and a gate
that also drives xclk registers stays free. Without that rule the xclk
reset driver of the whole spine was drawn into the region (-413 ps). Buffers
that the repair adds later join no group when a port drives them, so the
region is now a band of 25.92 um along the west edge, and such a buffer
stands at most that far from its pin.

With the gates in the region the return FIFOs' read sides then failed:
ret_ready (375 ps outside) ran through the pop into both read pointers of
each stream, up to 110 um east, where the FIFO storage draws the read side.
The return egress now holds one beat in a skid register, and the FIFOs are
popped while it is empty, so ret_ready only loads the beat register beside
the pins (commit 1cda11c). An unstalled stream keeps its latency, and the
pin-to-pin bound of the specification, section 8.2, is unchanged.

The following table gives the fclk group at placement for each step, from
the project's own timing of 3_place with placement parasitics.

=============================================  ==============  ==================================
Step                                           fclk WNS (ps)   Worst fclk path
=============================================  ==============  ==================================
Region of registers over the west area         -70.8           slice_base_q to ret_id
Gates in the region, west strip of 4.32 um      -53.4           ret_ready to read_gray
Skid register behind ret_ready                  +1.8            read FIFO head to ret_keep
Band of 25.92 um, gates in it                   +35.2           src_ready
Same, with the changes of run top-place-4      +94.8           slice_base_q to ret_id
=============================================  ==============  ==================================

The strip of 4.32 um let xclk registers of the allocator stand at the pins
as well, 450 um from their loads, which the band with no strip avoids. The
fclk paths have held above +35 ps in every placement since, and the misses
left were xclk paths (run top-place-4). Hold, the routed top and
the sign-off slack check were not run on this layout.
