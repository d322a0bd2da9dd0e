# Release 2.1's routed DEF of the partition, as commit 38fe08c builds it in its
# release run release-2.1. Later releases leave lpc_part as it is, so main must
# rebuild it byte for byte (make check-base-defs).
# file	sha256
lpc_part/final.def	a3251b3452025daa193406bcf9892c20b7e47287af5b04e0488120e2e7e8963c
