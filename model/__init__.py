"""Kinvara-LZC reference model."""
