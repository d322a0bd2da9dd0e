# Release 2.1 base of a later metal-only change: digests of the routed lpc_top
# that commit 38fe08c builds, from its release run release-2.1. The GDS digest
# leaves out the stream dates (scripts/eco/gds_digest.py).
# file	sha256
final.gds	0bb1bbc02b31ee92099299d165db8928a2c6fec8795ffe80ed8467d916b6252f
final.def	c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b
