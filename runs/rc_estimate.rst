Slew and wire RC at global route against the extraction
=======================================================

After a detailed route with no violations, the ECO round of run ``third_pass`` still added 143 slew
buffers on 104 nets, resized 6 cells and added 2 hold buffers. The repair before routing works on
the global router's estimate, so the comparison below measures how far that estimate is from the
extraction that the ECO reads.

Method
------

``flow/rc_compare.tcl`` lists every signal net's wire capacitance, driver slew and worst load slew at
SS, once from the global-route database of ``third_pass`` with ``estimate_parasitics
-global_routing`` and once from its detailed-route database with the parasitics extracted by
``flow/extract.tcl`` (the kit's extraction rules). The detailed route changes no cell, so the two
listings hold the same 92,893 nets. ``flow/rc_compare.py`` compares them. ``flow/rc_fit.py`` fits each
layer's resistance and capacitance per micron, and each cut layer's resistance, to the same
extraction by least squares over the 54,277 nets with more than 1 um of routed wire, against their
routed length on each layer. Its output is ``flow/layer_rc.tcl``.

Layer RC
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Kit R (ohm/um)
     - Fitted R (ohm/um)
     - Kit C (fF/um)
     - Fitted C (fF/um)
   * - M2
     - 156,326
     - 46.2
     - 29.7
     - 0.185
     - 0.179
   * - M3
     - 284,151
     - 36.3
     - 31.3
     - 0.154
     - 0.170
   * - M4
     - 156,042
     - 20.3
     - 18.0
     - 0.189
     - 0.193
   * - M5
     - 124,808
     - 19.3
     - 19.0
     - 0.172
     - 0.186
   * - M6
     - 67,378
     - 11.9
     - 11.9
     - 0.176
     - 0.174
   * - M7
     - 25,149
     - 12.5
     - 12.5
     - 0.147
     - 0.193

The fitted via resistances (17.5, 17.7, 17.7, 12.2, 12.3 and 8.6 ohm for V1 to V6) agree with the
kit's within 4%, which supports the fit. The kit's settings underestimate M3, M5 and M7 capacitance,
the layers of the long nets, by 8% to 31%, and overestimate M2 resistance by half. The fitted
capacitance over the extracted one has a median of 0.983 and 10% and 90% points of 0.870 and 1.178.

Estimate against extraction
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (extracted over estimated, median / 90% / 99%)
     - Kit's layer RC
     - Fitted layer RC
   * - wire capacitance, nets of 5 to 20 fF
     - 1.033 / 1.235 / 1.431
     - 0.995 / 1.175 / 1.340
   * - wire capacitance, nets of 20 fF and more
     - 1.026 / 1.247 / 1.502
     - 0.951 / 1.118 / 1.278
   * - worst load slew, nets of 80 ps and more
     - 1.011 / 1.145 / 1.365
     - 1.013 / 1.145 / 1.337
   * - worst load slew, nets of 120 ps and more
     - 0.998 / 1.172 / 1.347
     - 0.994 / 1.155 / 1.368

26 nets were over the 160 ps limit in the extraction. The table gives how many of them a repair at
global route with a given slew margin would have left alone, and how many nets it would have repaired.

.. list-table::
   :header-rows: 1

   * - Slew margin
     - Missed, kit's RC
     - Repaired, kit's RC
     - Missed, fitted RC
     - Repaired, fitted RC
   * - 0%
     - 23
     - 4
     - 20
     - 8
   * - 10%
     - 15
     - 33
     - 12
     - 41
   * - 20%
     - 7
     - 146
     - 2
     - 183
   * - 25%
     - 4
     - 317
     - 1
     - 356

The worst nets of the extraction fall into two groups. Port nets make most of the worst: each port's
buffer from ``buffer_ports`` was pulled by the global placer toward its logic, 284 of them more than
20 um and 24 more than 100 um from the pin (up to 130 um for ``post_data[123]``), and the wire
between the pin and the buffer is one that repair never splits, since a port is no library pin
(``post_data[131]``: 20.2 fF estimated, 30.1 fF extracted, 189 ps). The others are long internal nets
of 20 to 30 fF whose detailed routes came out 30% to 50% longer than their global routes (``net28480``:
153 ps estimated, 224 ps extracted).

Fix
---

- ``flow/layer_rc.tcl`` (generated) is read after the kit's settings in placement, stitching, the
  clock tree, global route, the ECO and the reports.
- The repair after global route keeps a fifth of the slew and capacitance limits in hand
  (``repair_design -slew_margin 20 -cap_margin 20``), which with the fitted RC would have missed 2
  of the 26 nets.
- After global placement, each port buffer is placed at the point of the core nearest its pin, and
  ``repair_design`` then buffers the wire behind it.
- The ECO puts a buffer at the pin of every output whose driver stands more than 20 um from it.

The counts after the fix are those of the rebuild in ``runs/closure.rst``.
