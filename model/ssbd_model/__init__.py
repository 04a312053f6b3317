"""Packet-level reference model of the SSS and PBCH-DMRS detector."""
