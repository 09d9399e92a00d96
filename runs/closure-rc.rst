closure-rc: routed wire capacitance of closure against the global-route estimate
==================================================================================

An analysis of the closure layout, with no new layout. The closure run met setup at global route (+1.5 ps at the slow corner) and missed it by 62.0 ps once routed and extracted, on weak drivers of long credit nets, and 32 pins went over the slew limit at SS (``runs/closure.rst``). This record finds how far the global-route estimate stands from the extraction, by layer and by net length, and sets the layer values that the flow estimates with from commit 84474f8.

Method
------

``scripts/rc_dump.tcl`` loads the global-route database of closure (``5_1_grt.odb``, whose netlist is that of the routed layout), estimates every net from its global route with the platform's layer values, reads the extracted parasitics of the routed layout (``5_2_route.spef``) and writes each net's two wire capacitances with the layer lengths of its global route. ``scripts/rc_fit.py`` fits the extracted and the estimated capacitance of every signal net longer than 20 µm against its lengths on M2 to M7 by least squares, and compares the sums by net length. ``make rc_fit`` runs both on a build's routed layout. Resistance is not compared: the platform's utility script reports it only for nets of two pins.

Result
------

.. code-block:: text

   layer fit over 7262 signal nets longer than 20 um (fF/um)
   layer  extracted  estimated  ratio
   M2        0.1499     0.1845   0.81
   M3        0.1768     0.1540   1.15
   M4        0.1786     0.1894   0.94
   M5        0.1790     0.1716   1.04
   M6        0.2029     0.1761   1.15
   M7        0.1857     0.1470   1.26

   extracted / estimated wire capacitance, signal nets
   length (um)  nets   ratio of sums  share above 1.3
      0 to 20     53013          0.751             0.01
     20 to 50      3903          1.058             0.08
     50 to 100     2604          1.038             0.09
    100 to 10000    757          1.072             0.09

   extracted / estimated wire capacitance, u_credit nets
   length (um)  nets   ratio of sums  share above 1.3
      0 to 20     26431          0.783             0.01
     20 to 50      2265          1.129             0.12
     50 to 100     1345          1.146             0.13
    100 to 10000    485          1.118             0.12

Short nets come out a quarter below the estimate, which counts their routes to the centres of the routing cells. Over 20 µm the estimate is low, and it is lowest on the upper layers: M7 by 26%, M6 and M3 by 15%. The credit block's long nets run mostly on M6 and M7. The largest differences are on nets of 110 to 150 µm with 80 to 112 µm of M7, such as ``u_credit/net9297`` (20.7 fF estimated, 33.9 fF extracted).

Changes
-------

- ``flow/layer_rc.tcl`` sets M3, M5, M6 and M7 to the fitted values and leaves M2 and M4, which the fit reads below the platform, at the platform's, so that no estimate gets smaller. It is read wherever the flow estimates from global routes: the global-route step, its hold sessions, the ECO and the clock measures at global route.
- The repairs at global route take setup to a margin of 15 ps, hold to 10 ps, and slew and capacitance to 10% below their limits (``flow/config_route.mk``), for the scatter that the fit leaves: about one long credit net in eight is still more than 30% above its estimate.

The effect on the next layout is recorded in its own run record.
