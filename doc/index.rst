Mulhouse-TXP
============

Mulhouse-TXP is the track extrapolator and covariance-transport partition of
the trigger correlator. It takes tracks from the track finder on two streams,
extrapolates each one to the calorimeter face, transports its covariance to
that face as J C J^T + Q and returns one record per track, in input order and
after a fixed latency. A record holds the face position, the 2x2 covariance,
the correlator bins that the 3-sigma box touches and a status word. The design
is built in ASAP7 at 943 ps as two levels. The tile, ``txp_tile``, does the
arithmetic and is placed sixteen times. The top, ``txp_top``, deals the tracks
to the tiles, collects the records and runs the register ring that loads the
coefficient tables and reads the counters.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   tile_budgets
   tile_flow
   model
   design_review
   integration
   release-1.0
   release-1.1
   release-1.2
