"""Job test cases"""

import time
from pathlib import Path

import numpy as np

import numerics as nx
import pba_model as model

OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases"

CASES = {
    "workload": {"count": 32, "layer": 1, "seed": 101},
    "small": {"count": 16, "layer": 2, "seed": 102},
    "nan": {"count": 16, "layer": 0, "seed": 103},
    "clean": {"count": 16, "layer": 3, "seed": 104},
    "edges": {"count": 32, "layer": 1, "seed": 105},
}

ACTIVATION_SIGMA = 1.0
WEIGHT_SIGMA = 0.1
GATE_SIGMA = 2.0

# finite non-negative FP8 values in code order, and the midpoints between neighbours
POSITIVE_VALUES = np.array([nx.FP8_UNITS[code] / 512 for code in range(0x7F)])
MIDPOINTS = (POSITIVE_VALUES[:-1] + POSITIVE_VALUES[1:]) / 2


def quantize(values):
    """Nearest E4M3 codes of doubles, ties to an even code, saturating at 448."""
    magnitude = np.abs(values)

    # every value and midpoint is exact in double precision, so the comparisons are exact
    code = np.searchsorted(MIDPOINTS, magnitude, side="left")
    tie = (code < len(MIDPOINTS)) & (magnitude == MIDPOINTS[np.minimum(code, len(MIDPOINTS) - 1)])
    code = np.where(tie & (code % 2 == 1), code + 1, code)
    code = np.minimum(code, 0x7E)
    return (code | np.where(values < 0, 0x80, 0)).astype(np.uint8)


def pack_beats(codes):
    """64-bit beats of a byte array, byte n of a beat in bits 8n+7:8n."""
    return np.ascontiguousarray(codes, dtype=np.uint8).reshape(-1, 8).view("<u8").reshape(-1).tolist()


def draw(rng, count):
    """FP8 codes of one job, with K and V copied for every block."""
    blocks = count // model.BLOCK_ROWS
    data = {
        "queries": quantize(rng.normal(0, ACTIVATION_SIGMA, (count, model.VECTOR))),
        "gates": quantize(rng.normal(0, GATE_SIGMA, (count, model.VECTOR))),
        "keys": quantize(rng.normal(0, ACTIVATION_SIGMA, (count, model.VECTOR))),
        "values": quantize(rng.normal(0, ACTIVATION_SIGMA, (count, model.VECTOR))),
        "pairs": quantize(rng.normal(0, ACTIVATION_SIGMA, (count, count, model.CHANNELS))),
        "weights": quantize(rng.normal(0, WEIGHT_SIGMA, (model.HEADS, model.CHANNELS))),
    }
    data["block_keys"] = np.repeat(data["keys"][None], blocks, axis=0)
    data["block_values"] = np.repeat(data["values"][None], blocks, axis=0)
    return data


def insert_nans(data):
    """Put NaN codes into one place of each input kind."""
    data["queries"][3, 24 * 5 + 7] = 0x7F
    data["block_keys"][0, 9, 24 * 9 + 13] = 0xFF
    data["block_values"][1, 4, 24 * 2 + 17] = 0x7F
    data["gates"][12, 200] = 0xFF
    data["pairs"][5, 11, [3, 64, 127]] = 0x7F
    data["weights"][14, 37] = 0xFF


# FP8 codes of the edges case
ONE = 0x38
ONE_256TH = 0x02
TWO_FIFTY_SIX = 0x78
SIXTEEN = 0x58
MINUS_22 = 0xDB
MINUS_192 = 0xF4
EXTREMES = [0x7E, 0xFE, 0x01, 0x81, 0x02, 0x07, 0x87, 0x08, 0x88, 0x00, 0x80]

# heads whose weights stay finite in the edges case, head 0 aside
FINITE_HEADS = [1, 2, 3, 12, 13, 14, 15]
HEAD_ZERO = slice(0, model.HEAD_WIDTH)


def sprinkle(rng, codes, fraction):
    """Replace a fraction of the codes by zeros, subnormals and the largest magnitudes."""
    chosen = rng.random(codes.shape) < fraction
    codes[chosen] = rng.choice(EXTREMES, size=int(chosen.sum()))


def shape_head_zero(data):
    """Give head 0 of block 0 rows whose sums land on exact zeros and BF16 ties.

    Head 0 weighs only channels 0 and 16, so most of its beats sum to exactly zero. Rows 2 and 3
    score 0, 0 and -22 on keys 0, 5 and 9 and -192 on every other key, which gives l = 2 and
    pv = 1 + 2^-8 + 2^-23. The output then rounds up to 0x3F01 only because of its last FP32 bit.
    Row 4 has the BF16 tie 1 + 2^-8 as a bias, and row 6 has every score at zero.
    """
    data["weights"][0] = 0
    data["weights"][0, [0, 16]] = ONE
    for row in (2, 3, 4, 6):
        data["queries"][row, HEAD_ZERO] = 0
        data["gates"][row, HEAD_ZERO] = SIXTEEN
        data["pairs"][row, :, [0, 16]] = 0
    data["block_values"][0, 0, HEAD_ZERO] = ONE
    data["block_values"][0, 5, HEAD_ZERO] = ONE_256TH
    data["block_values"][0, 9, HEAD_ZERO] = TWO_FIFTY_SIX
    for row in (2, 3):
        data["pairs"][row, :, 0] = MINUS_192
        data["pairs"][row, [0, 5], 0] = 0
        data["pairs"][row, 9, 0] = MINUS_22
    data["pairs"][4, :, 0] = MINUS_192
    data["pairs"][4, 0, [0, 16]] = [ONE, ONE_256TH]
    data["pairs"][4, 1, 0] = 0


def shape_cancellations(rng, data, count):
    """Cancel pair beats 2 and 3 against beats 0 and 1 in some elements, exactly or nearly."""
    # repeat beats 0 and 1 of the partition 3 weights in beats 2 and 3
    data["weights"][12:16, 16:32] = data["weights"][12:16, 0:16]

    rows = [row for row in range(count) if row not in (2, 3, 4, 6)]
    for _ in range(count * 4):
        row = rows[rng.integers(len(rows))]
        key = rng.integers(count)
        element = data["pairs"][row, key]
        element[16:32] = element[0:16] ^ 0x80

        # leave one code a step off in half of them, so the sum is tiny but not zero
        if rng.random() < 0.5:
            channel = 16 + rng.integers(16)
            if element[channel] & 0x7F not in (0x00, 0x7E):
                element[channel] ^= 0x01

    # zero some beats and some whole elements
    for _ in range(count * 4):
        row = rows[rng.integers(len(rows))]
        beat = rng.integers(model.PAIR_BEATS)
        data["pairs"][row, rng.integers(count), 8 * beat:8 * beat + 8] = 0
    for _ in range(count // 2):
        data["pairs"][rows[rng.integers(len(rows))], rng.integers(count)] = 0

    # zero the q of some heads and the K of some keys, so that scores are exactly the bias
    for index in range(count // 2):
        head = FINITE_HEADS[index % len(FINITE_HEADS)]
        heads = slice(model.HEAD_WIDTH * head, model.HEAD_WIDTH * (head + 1))
        data["queries"][rows[rng.integers(len(rows))], heads] = 0
        data["block_keys"][rng.integers(count // model.BLOCK_ROWS), rng.integers(count), heads] = 0


def insert_edge_nans(data, count):
    """Put NaN codes in every byte of pair, weight, q and K beats and in every pv lane."""
    blocks = count // model.BLOCK_ROWS
    spread = [(1 + index % (blocks - 1), FINITE_HEADS[index % len(FINITE_HEADS)]) for index in range(8)]
    combinations = spread + [(block, head) for block in range(1, blocks) for head in FINITE_HEADS
                             if (block, head) not in spread]
    pair_queries = [8 + 3 * byte for byte in range(8)]

    def finite_query(block, index):
        queries = [query for query in range(model.BLOCK_ROWS * block, model.BLOCK_ROWS * (block + 1))
                   if query not in pair_queries]
        return queries[index % len(queries)]

    for byte in range(8):
        code = 0x7F if byte % 2 == 0 else 0xFF

        # weights: one whole head each, heads 4 to 11
        data["weights"][4 + byte, 8 * ((5 * byte + 2) % 16) + byte] = code

        # pair: one whole query each, none in block 0
        data["pairs"][pair_queries[byte], (7 * byte + 3) % count, 8 * ((3 * byte + 5) % 16) + byte] = code

        # K: one head of one block each
        block, head = combinations.pop(0)
        dimension = byte + 8 * (byte % 3)
        data["block_keys"][block, (5 * byte + 1) % count, model.HEAD_WIDTH * head + dimension] = code

        # q: one head of one query, in a block and head that K leaves finite
        block, head = combinations[byte % len(combinations)]
        dimension = byte + 8 * ((byte + 1) % 3)
        data["queries"][finite_query(block, byte), model.HEAD_WIDTH * head + dimension] = code

    # V: every dimension of a head once, which passes every lane in every cycle
    for dimension in range(model.HEAD_WIDTH):
        block, head = combinations[(dimension + 3) % len(combinations)]
        key = (3 * dimension + 7) % count
        data["block_values"][block, key, model.HEAD_WIDTH * head + dimension] = 0x7F if dimension % 2 else 0xFF

    # gates: a few single values
    for index, (block, head) in enumerate(combinations[:4]):
        data["gates"][finite_query(block, index + 3), model.HEAD_WIDTH * head + 3 * index] = 0xFF


def shape_edges(rng, data, count):
    """Reach the numeric corners: extremes, exact zeros, ties and NaN in every position."""
    for name in ("queries", "block_keys", "block_values", "pairs", "weights"):
        sprinkle(rng, data[name], 0.04)
    sprinkle(rng, data["gates"], 0.02)
    gates = data["gates"]
    gates[rng.random(gates.shape) < 0.04] = 0x00

    shape_cancellations(rng, data, count)
    shape_head_zero(data)
    insert_edge_nans(data, count)


def token_stream(data, count):
    blocks = count // model.BLOCK_ROWS
    tiles = count // model.TILE_KEYS
    beats = []

    def send(kind, vectors):
        beats.extend((kind, word) for word in pack_beats(vectors))

    for block in range(blocks):
        rows = slice(model.BLOCK_ROWS * block, model.BLOCK_ROWS * (block + 1))
        send(model.KIND_Q, data["queries"][rows])
        send(model.KIND_G, data["gates"][rows])
        for tile in range(tiles):
            keys = slice(model.TILE_KEYS * tile, model.TILE_KEYS * (tile + 1))
            send(model.KIND_K, data["block_keys"][block, keys])
            send(model.KIND_V, data["block_values"][block, keys])
    return beats


def pair_stream(data, count):
    blocks = count // model.BLOCK_ROWS
    tiles = count // model.TILE_KEYS

    # reorder to block, tile, row, key
    pairs = data["pairs"].reshape(blocks, model.BLOCK_ROWS, tiles, model.TILE_KEYS, model.CHANNELS)
    return pack_beats(pairs.transpose(0, 2, 1, 3, 4))


def weight_words(data):
    """Weight words of the job's layer, word m of partition p at index 16p + m."""
    words = []
    for partition in range(4):
        heads = data["weights"][4 * partition:4 * partition + 4].reshape(4, model.PAIR_BEATS, 8)
        for beat in range(model.PAIR_BEATS):
            word = 0
            for byte, code in enumerate(heads[:, beat].reshape(-1).tolist()):
                word |= code << (8 * byte)
            words.append(word)
    return words


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def nan_report(output, count):
    """Print the (query, head) output rows that hold NaN."""
    full = []
    partial = []
    for query in range(count):
        beats = output[96 * query:96 * (query + 1)]
        values = [(word >> (16 * lane)) & 0xFFFF for word in beats for lane in range(4)]
        for head in range(model.HEADS):
            nans = sum(value == nx.BF16_NAN for value in values[24 * head:24 * (head + 1)])
            if nans == model.HEAD_WIDTH:
                full.append((query, head))
            elif nans:
                partial.append((query, head, nans))
    rows = count * model.HEADS
    print(f"  NaN rows (query, head): {len(full)} of {rows} entirely NaN, {len(partial)} partly, "
          f"{rows - len(full) - len(partial)} finite")
    for query in range(count):
        heads = [str(head) for row, head in full if row == query]
        parts = [f"head {head} ({nans} values)" for row, head, nans in partial if row == query]
        if heads:
            parts.insert(0, "heads " + " ".join(heads))
        if parts:
            print(f"    query {query:2d}: " + ", ".join(parts))


def make_case(name, count, layer, seed):
    started = time.time()
    rng = np.random.default_rng(seed)
    data = draw(rng, count)
    if name == "nan":
        insert_nans(data)
    if name == "edges":
        shape_edges(rng, data, count)

    tokens = token_stream(data, count)
    pairs = pair_stream(data, count)
    words = weight_words(data)
    output = model.run_job(count, layer, words, tokens, pairs)

    directory = OUTPUT / name
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "config.hex", [count, layer, len(tokens), len(pairs), len(output)], 8)
    write_lines(directory / "weights.hex", words, 64)
    (directory / "tokens.hex").write_text("".join(f"{kind:x}{data:016x}\n" for kind, data in tokens))
    write_lines(directory / "pair.hex", pairs, 16)
    write_lines(directory / "expected.hex", output, 16)

    values = [(word >> (16 * lane)) & 0xFFFF for word in output for lane in range(4)]
    nans = sum(value == nx.BF16_NAN for value in values)
    print(f"case {name}: N={count} layer {layer}, {len(tokens)} token beats, {len(pairs)} pair beats, "
          f"{len(output)} output beats, {nans} NaN values ({time.time() - started:.1f} s)", flush=True)
    if name in ("nan", "edges"):
        nan_report(output, count)
    else:
        assert nans == 0


def main():
    for name, settings in CASES.items():
        make_case(name, **settings)


if __name__ == "__main__":
    main()
