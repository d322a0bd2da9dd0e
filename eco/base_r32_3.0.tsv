# Release 3.0 base of a later metal-only change of the derivative: digests of
# the routed lpc_top_r32 that commit 5c404ac builds, from its release run
# release-3.0. The GDS digest leaves out the stream dates
# (scripts/eco/gds_digest.py). make eco ECO_PRODUCT=lpc_top_r32 checks the
# rebuilt derivative against this file before its change is made.
# file	sha256
final.gds	56938fc11485ec47644942a449065ed3e259b213a5218ecb8ffeeb8338f7d3cb
final.def	ef01f68cfb602f053c0ab66d3b434a0fe6ad9e59f93d581a0878f04a5dbee8a2
