"""Bit-exact reference model of the SpaceWire memory bridge."""
