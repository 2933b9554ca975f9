"""Inputs of the project's own checks: a missing or empty one stops the check."""
from pathlib import Path


class Cannot(Exception):
    """An input is missing, can't be read or disagrees with another."""


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Cannot(f"{path} is missing or empty")
    return path.read_text()
