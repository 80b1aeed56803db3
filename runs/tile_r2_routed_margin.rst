=============================================
Tile run 2: setup lost between routing stages
=============================================

At VC_DEPTH 6 the tile placed at +53.6 ps but read -3.5 ps (TNS -7.1 ps)
after extraction. The worst end was a route request output::

    Startpoint: u_route_request.g_vc[1].request_id[6]$_DFFE_PP_
    Endpoint: rt_req_id[18] (output port clocked by clk)
      214.87 ^ clkbuf_leaf_9_clk/Y (BUFx12f_ASAP7_75t_R)
      291.16 v .../QN (SDFHx1_ASAP7_75t_L)
      345.87 ^ output467/Y (BUFx3_ASAP7_75t_L)
              -3.50   slack (VIOLATED)

Its register sits on a leaf 31 ps later than the reference register of the
port budget, and its 130 ps from the clock to the pin leave nothing inside
the 150 ps launch budget. Setup fell by 23 ps from global routing to the
extracted layout, and the repair on global routes kept only 5 ps in hand.

The margin of that repair was raised to 25 ps (``TILE_ROUTED_MARGIN``), and
the run was repeated as ``tile_r3``. The following table gives the figures
before and after.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Setup after global route  +19.5 ps    +30.5 ps
Setup, extracted          -3.5 ps     +20.3 ps
TNS, extracted            -7.1 ps     0
Hold, extracted           +8.2 ps     +8.4 ps
Cells                     14,043      14,050
=======================  ==========  ==========

The same run found that the abstract carried the M6 band blockages as
obstructions (136 rectangles in the bands), which would have kept the
cluster's buses off the reserved tracks. The blockages are now removed before
the abstract is written, and none of its M6 obstructions touches a band.
