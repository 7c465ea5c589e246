# =============================================================================
# staging_bound.py : exhaustive search of the box stage's index staging
# =============================================================================

"""Every state of rast_box's staging words reachable from reset, one clk edge
at a time, with a present Gaussian or no beat in each cycle. A Gaussian
appends one index byte to each sub-tile its box touches, a full word or a
tile's partial words become pending, and the writer writes the lowest
pending word each cycle. A stall is charged to the previous tile when each
word that blocks the beat belongs to it."""

from collections import deque

# Boxes are rectangles, so they touch one, two or four sub-tiles
BOXES = (0b0000, 0b0001, 0b0010, 0b0100, 0b1000, 0b0011, 0b1100, 0b0101, 0b1010, 0b1111)

# Keeps the state space finite for a writer that can fall behind
WAIT_CAP = 32


def lowest_pending(pending, cycle):
    for index in range(8):
        if pending >> index & 1:
            return index
    return None


def search(writer=lowest_pending, boxes=BOXES):
    """Return (own_stalls, most cycles a tile waits on the previous tile)."""
    start = (0, 0, (0, 0, 0, 0), 0, 0, 0)
    seen = {start}
    queue = deque([start])
    own_stalls = 0
    worst_wait = 0

    while queue:
        state = queue.popleft()
        pending, slot, fill, old, waited, cycle = state
        worst_wait = max(worst_wait, waited)

        for beat in [None] + [(touch, last) for touch in boxes for last in (0, 1)]:
            blocked = []
            if beat is not None:
                blocked = [2 * s + (slot >> s & 1) for s in range(4)
                           if beat[0] >> s & 1 and pending >> (2 * s + (slot >> s & 1)) & 1]
            advance = beat is not None and not blocked

            next_pending = pending
            written = writer(pending, cycle)
            if written is not None:
                next_pending &= ~(1 << written)
            next_old = old & next_pending
            next_slot, next_fill, next_waited = slot, list(fill), waited

            if blocked:
                if any(not old >> index & 1 for index in blocked):
                    own_stalls += 1
                next_waited = min(waited + 1, WAIT_CAP)

            if advance:
                touch, last = beat
                for s in range(4):
                    append = touch >> s & 1
                    filled = (fill[s] + append) % 4
                    if (append and fill[s] == 3) or (last and filled != 0):
                        next_pending |= 1 << (2 * s + (slot >> s & 1))
                        next_slot ^= 1 << s
                    next_fill[s] = 0 if last else filled
                if last:
                    next_old = next_pending
                    next_waited = 0

            state_next = (next_pending, next_slot, tuple(next_fill), next_old, next_waited, (cycle + 1) % 2)
            if state_next not in seen:
                seen.add(state_next)
                queue.append(state_next)

    return own_stalls, worst_wait


if __name__ == "__main__":
    own, wait = search()
    print(f"stalls on a tile's own words: {own}")
    print(f"most cycles a tile waits on the previous tile's words: {wait}")
