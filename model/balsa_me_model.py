# ------------------------------------------------------------------
# balsa_me_model.py  Bit-exact reference model of Balsa-ME
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Sizes and limits
# ------------------------------------------------------------------

BLOCK_SIZE   = 16
WINDOW_ROWS  = 48
WINDOW_WIDTH = 80
DX_MIN       = -32
DX_MAX       = 32
DY_MIN       = -16
DY_MAX       = 16
COST_MAX     = (1 << 18) - 1
SAD_BITS     = 16
L1_BITS      = 11
PRODUCT_BITS = 19
SUM_BITS     = 19
SLOTS        = 4
COLUMNS      = 16
PASSES       = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ------------------------------------------------------------------
# Descriptor and result words
# ------------------------------------------------------------------

def pack_descriptor(tag, centre, request, pred_x, pred_y, lam):
    word = tag & 0xFF
    word |= (centre & 0xFF) << 8
    word |= (request & 0xF) << 16
    word |= (pred_x & 0x3FF) << 20
    word |= (pred_y & 0x3FF) << 30
    word |= (lam & 0xFF) << 40
    return word


def unpack_descriptor(word):
    return {
        "tag":     word & 0xFF,
        "centre":  (word >> 8) & 0xFF,
        "request": (word >> 16) & 0xF,
        "pred_x":  signed(word >> 20, 10),
        "pred_y":  signed(word >> 30, 10),
        "lambda":  (word >> 40) & 0xFF,
    }


def pack_result(tag, slot, dx, dy, cost, sad, searched, requeued, no_reference):
    word = tag & 0xFF
    word |= (slot & 0x3) << 8
    word |= (dx & 0x7F) << 10
    word |= (dy & 0x3F) << 17
    word |= (cost & 0x3FFFF) << 23
    word |= (sad & 0xFFFF) << 41
    word |= (searched & 0xF) << 57
    word |= (1 if requeued else 0) << 61
    word |= (1 if no_reference else 0) << 62
    return word


def unpack_result(word):
    return {
        "tag":          word & 0xFF,
        "slot":         (word >> 8) & 0x3,
        "dx":           signed(word >> 10, 7),
        "dy":           signed(word >> 17, 6),
        "cost":         (word >> 23) & 0x3FFFF,
        "sad":          (word >> 41) & 0xFFFF,
        "searched":     (word >> 57) & 0xF,
        "requeued":     (word >> 61) & 1,
        "no_reference": (word >> 62) & 1,
        "spare":        (word >> 63) & 1,
    }


# ------------------------------------------------------------------
# Search arithmetic
# ------------------------------------------------------------------

def raster(dx, dy):
    return (dy + 16) * 65 + (dx + 32)


def candidate_cost(sad, dx, dy, pred_x, pred_y, lam):
    l1 = abs(dx - pred_x) + abs(dy - pred_y)
    assert l1 < (1 << L1_BITS)
    product = lam * l1
    assert product < (1 << PRODUCT_BITS)
    total = sad + product
    assert total < (1 << SUM_BITS)
    return min(total, COST_MAX)


def window_row(columns, w):
    """Pixels 0..79 of window row w from five columns of 48 rows of 16 pixels."""
    row = []
    for column in columns:
        row.extend(column[w])
    return row


def sad_table(block, columns):
    """SAD of every candidate, keyed by (dx, dy)."""
    rows = [window_row(columns, w) for w in range(WINDOW_ROWS)]
    table = {}
    for dy in range(DY_MIN, DY_MAX + 1):
        for dx in range(DX_MIN, DX_MAX + 1):
            total = 0
            for r in range(BLOCK_SIZE):
                window = rows[r + dy + 16]
                pixels = block[r]
                base = dx + 32
                for i in range(BLOCK_SIZE):
                    total += abs(pixels[i] - window[base + i])
            assert total < (1 << SAD_BITS)
            table[(dx, dy)] = total
    return table


def best_in_slot(table, pred_x, pred_y, lam):
    """(cost, raster, sad, dx, dy) of the slot's best candidate."""
    best = None
    for (dx, dy), sad in table.items():
        key = (candidate_cost(sad, dx, dy, pred_x, pred_y, lam), raster(dx, dy), sad, dx, dy)
        if best is None or key[:2] < best[:2]:
            best = key
    return best


def select(tag, bests, searched, requeued=False):
    """Result word from per-slot bests of the searched slots."""
    if searched == 0:
        return pack_result(tag, 0, 0, 0, 0, 0, 0, requeued, True)
    winner = None
    for slot in range(SLOTS):
        if not (searched >> slot) & 1:
            continue
        cost, order, sad, dx, dy = bests[slot]
        if winner is None or (cost, order) < winner[0][:2]:
            winner = ((cost, order, sad, dx, dy), slot)
    (cost, order, sad, dx, dy), slot = winner
    return pack_result(tag, slot, dx, dy, cost, sad, searched, requeued, False)


def search(tag, block, windows, searched, pred_x, pred_y, lam, requeued=False):
    """Full search of one block; windows[s] is five columns of slot s."""
    bests = {}
    for slot in range(SLOTS):
        if (searched >> slot) & 1:
            bests[slot] = best_in_slot(sad_table(block, windows[slot]), pred_x, pred_y, lam)
    return select(tag, bests, searched, requeued), bests


def hardware_order(searched):
    """Candidates in the engine's visiting order: slot, pass, dy, column."""
    for slot in range(SLOTS):
        if not (searched >> slot) & 1:
            continue
        for p in range(PASSES):
            for dy in range(DY_MIN, DY_MAX + 1):
                for c in range(COLUMNS):
                    dx = -32 + COLUMNS * p + c
                    if dx > DX_MAX:
                        continue
                    yield slot, dx, dy


# ------------------------------------------------------------------
# Slot table and block queue at transaction level
# ------------------------------------------------------------------

class Block:
    def __init__(self, tag, centre, request):
        self.tag      = tag
        self.centre   = centre
        self.request  = request
        self.slot_set = request
        self.requeued = False
        self.state    = "queued"
        self.result   = None


class Engine:
    """Invalidation, re-queue and withdrawal of contract sections 6 and 7.

    Searches finish only when a test calls finish_search, so every interleaving of
    invalidations, port stalls and searches can be placed by hand.
    """

    def __init__(self, scorer):
        self.frame        = [0] * SLOTS
        self.valid        = [False] * SLOTS
        self.long_term    = [False] * SLOTS
        self.acknowledged = [False] * SLOTS
        self.blocks       = []
        self.delivered    = []
        self.scorer       = scorer

    def write_slot(self, slot, frame, valid, long_term, acknowledged):
        was_valid = self.valid[slot]
        self.frame[slot]        = frame & 0xFFFF
        self.long_term[slot]    = long_term
        self.acknowledged[slot] = acknowledged
        if was_valid and not valid:
            self.invalidate(1 << slot)
        self.valid[slot] = valid

    def lost_frame(self, lost):
        mask = 0
        for s in range(SLOTS):
            later = ((self.frame[s] - lost) & 0xFFFF) < 0x8000
            if self.valid[s] and not self.acknowledged[s] and later:
                mask |= 1 << s
        self.invalidate(mask)
        return mask

    def valid_mask(self):
        return sum(1 << s for s in range(SLOTS) if self.valid[s])

    def requeue_set(self):
        return sum(1 << s for s in range(SLOTS)
                   if self.valid[s] and self.acknowledged[s] and self.long_term[s])

    def accept(self, tag, centre, request):
        assert len(self.blocks) < 4
        block = Block(tag, centre, request)
        self.blocks.append(block)
        return block

    def invalidate(self, mask):
        if mask == 0:
            return
        for s in range(SLOTS):
            if (mask >> s) & 1:
                self.valid[s] = False
        affected = []
        for block in self.blocks:
            if not block.slot_set & mask:
                continue
            if block.state == "at_port":
                named = unpack_result(block.result)
                if named["no_reference"] or not (mask >> named["slot"]) & 1:
                    continue
            affected.append(block)
        for block in affected:
            block.slot_set = self.requeue_set()
            block.requeued = True
        if not affected:
            return
        first = self.blocks.index(affected[0])
        for block in self.blocks[first:]:
            block.state  = "queued"
            block.result = None

    def port_block(self):
        for block in self.blocks:
            if block.state == "at_port":
                return block
        return None

    def finish_search(self, supplied):
        """Search the oldest queued block; supplied is the mask of slots whose ring holds its columns."""
        finished = [b for b in self.blocks if b.state in ("finished", "at_port")]
        if len(finished) >= 2:
            return None
        for block in self.blocks:
            if block.state == "queued":
                searched = block.slot_set & self.valid_mask() & supplied
                block.result = self.scorer(block, searched)
                block.state = "finished"
                self.advance()
                return block
        return None

    def advance(self):
        if self.port_block() is None:
            for block in self.blocks:
                if block.state == "finished":
                    block.state = "at_port"
                    return
                if block.state == "queued":
                    return

    def transfer(self):
        """res_ready at an edge where res_valid is 1."""
        block = self.port_block()
        if block is None:
            return None
        assert self.blocks[0] is block
        self.blocks.pop(0)
        self.delivered.append(block.result)
        self.advance()
        return block.result
