# Release 2.1's routed DEFs of the 64-repeater block, as commit 38fe08c builds
# them in its release run release-2.1. Later releases leave both levels as they
# are, so main must rebuild them byte for byte (make check-base-defs).
# file	sha256
lpc_part/final.def	a3251b3452025daa193406bcf9892c20b7e47287af5b04e0488120e2e7e8963c
lpc_top/final.def	c7c6a6a2bba04f006176a4446d0e659e1e2e994b13ec1fa8a0f9a2bb53f8a11b
