==================
oahu_sfd documents
==================

oahu_sfd is the IEEE 802.15.4z HRP UWB BPRF start-of-frame and timestamp engine,
hardened as one flat block in sky130_fd_sc_hd. Its documents are listed below.

* `oahu_sfd specification <spec.rst>`_ gives the function, data path, decisions,
  clocking, resets, cell restriction, floorplan and targets.
* `oahu_sfd interface specification <interface.rst>`_ gives the ports,
  registers, result codes, record format and the outcome wherever requests
  meet.
* `oahu_sfd design review <design_review.rst>`_ lists the findings of the
  reviews of the plan and the test or run that covers each.
* `oahu_sfd integration notes <integration.rst>`_ give the placement of the two
  copies in the chip, their supplies, clocks, resets, port budgets, scan, views
  and open items.
