Release 1.2's metal-only change
===============================

These are the patches and scripts that made release 1.2 from release 1.1's
routed top, as the ECO document describes. The later layouts build the change
from the RTL and no longer need them, so nothing in the build or in CI reads
this folder. They run at commit ``4c22edc``, where they stood as
``eco/*.patch``, ``eco/release-1.1-top.txt``, ``flow/eco.mk``,
``flow/eou/eco.tcl``, ``scripts/eco_design.py`` and ``signoff/eou_eco.toml``.
The hooks and the equivalence job of that stage are in
``tools/eco-release-1.2``, where ``tools/README.rst`` says where they stood.
Check out that commit and follow the ECO
document, How it is built.
