# Release 1.1 base of the metal-only change: digests of the routed lpc_top that
# commit 272d349 builds, from its release run. The GDS digest leaves out the
# stream dates (scripts/eco/gds_digest.py).
# file	sha256
final.gds	b530450374179e88badc598507f843d4967c01922521a6909f37dc19ca1e78a0
final.def	b36ebf0dce5662c0d796fa671462331b9342799b6221c9d8a39745ad9624d7a6
