db9b8beba17eb1c24aff7093b723cc22998bd4f689ead708ebf2b4631a5fd81d  pins, outline and obstructions of the abstract of release 1.3 from hand-off 6 (whole file ba9512f70d7777796d9b6b4e1fe02b00cb863310b2e253e5b39e7aa677d9e1fc), written by scripts/handoff/compare_lef.py --print-geometry
ba9512f70d7777796d9b6b4e1fe02b00cb863310b2e253e5b39e7aa677d9e1fc  whole file of the abstract of release 1.3 from hand-off 6, by sha256sum
