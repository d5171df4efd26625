"""Bit-exact reference model of the SpaceWire memory bridge.

The modules are:

- ``ecc``: the Hsiao SEC-DED codes (72,64), (14,9) and (13,8)
- ``crc``: CRC-16/PKT and FCS-16
- ``packet``: command and reply packets, byte by byte
- ``bridge``: port configuration, command evaluation and expected replies
- ``files``: readers and writers of the testbench files
- ``replay``: replay of the issue trace against the SRAM log
- ``scenario``, ``gen``: stimulus generation
- ``check``: the result checker
- ``emulate``: a transaction-level bridge that writes result files
"""
