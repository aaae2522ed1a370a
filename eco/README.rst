ECO scripts of earlier releases
===============================

The files in this folder are kept for reading and for rebuilding release
1.1. The newest layout (release 1.3) does not use them: the Makefile of
the newest commit includes none of them, and neither the build nor the
test command runs them.

They are copies of the files of commit 6e1cb2a, where they run. There,
eco1.mk is included by the Makefile and the two configurations stand in
signoff/:

- eco1.mk: ECO 1 of release 1.1, the antenna and hold ECO on the finished
  database of release 1.0 (targets eco1, signoff-eco1, checks-eco1,
  handoff-eco1).
- eco1_paths.tcl, eco1_edit.tcl, eco1_settings.tcl: its hold endpoints,
  its edit of the routed database (diodes and the hold pad), and its
  settings.
- antenna_pins.tcl: the estimate of the stricter antenna ratio that chose
  the diodes' inputs.
- signoff/haugesund_demod.toml and signoff/haugesund_demod-eco1.toml: the
  sign-off configurations of releases 1.0 and 1.1.

To run them:

::

   git checkout 6e1cb2a
   make gds                                  # release 1.0's flow
   make signoff-eco1 SIGNOFF_FLAGS=--record  # ECO 1, its sign-off and checks
   make handoff-eco1 RUN="..."               # its hand-off views

Run 29 (runs/29) built and signed off release 1.1 this way.
