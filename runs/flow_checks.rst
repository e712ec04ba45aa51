Flow checks on bad inputs
=========================

The slice flow stops on a constraint that matches nothing, an untimed
endpoint or port, an illegal placement and an open supply. The first two were
planted once each in a scratch copy of the slice's flow SDC and run with
``make place-slice SLICE=<scratch> SLICE_FLOW_SDC=<scratch SDC>``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - What stopped the flow
   * - an input delay on a port that does not exist
     - the floorplan step, from the layout log check::

         [WARNING STA-0366] port 'no_such_port' not found.
         floorplan.log: a constraint matches nothing

   * - the lane ports' input delays removed
     - the placement step, from ``check_setup``::

         Error: place.tcl, 49 constraints leave endpoints or ports untimed

The floorplan check (``scripts/check_floorplan.py``) fails on
``tests/cases/floorplan_bad.def`` with ten faults in utilization, keep-outs,
pin sides, routing layers and chains, and CI runs that case at every landing.
The illegal-placement and open-supply stops were not planted.
