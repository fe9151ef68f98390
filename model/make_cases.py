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
    if name == "nan":
        nan_report(output, count)
    else:
        assert nans == 0


def main():
    for name, settings in CASES.items():
        make_case(name, **settings)


if __name__ == "__main__":
    main()
