# Release 2.0 base of a later metal-only change: digests of the routed lpc_top
# that commit 75a4817 builds, from its release run release-2.0. The GDS digest
# leaves out the stream dates (scripts/eco/gds_digest.py).
# file	sha256
final.gds	d9e48fb59166da5a688782248dd0002078dcf9169f1ef35d6883dcf82ceb7c67
final.def	c305279a8291a9fe23f789da3f8daa568335e3119ab376f3d41a869fc422c60a
