"""Tabor-PBA job model"""

import sys
import time
from pathlib import Path

import numpy as np

import numerics as nx

HEADS = 16
HEAD_WIDTH = 24
VECTOR = HEADS * HEAD_WIDTH
VECTOR_BEATS = VECTOR // 8
CHANNELS = 128
PAIR_BEATS = CHANNELS // 8
BLOCK_ROWS = 8
TILE_KEYS = 16

KIND_Q = 0
KIND_K = 1
KIND_V = 2
KIND_G = 3

FP8_UNITS = np.array(nx.FP8_UNITS, dtype=np.int64)
FP8_NAN = np.array([nx.fp8_is_nan(code) for code in range(256)])


def beat_bytes(beats):
    """Bytes of 64-bit beats, byte n of each beat in bits 8n+7:8n."""
    return np.array(beats, dtype="<u8").view(np.uint8).reshape(len(beats), 8)


def split_tokens(count, token_beats):
    """Q, G, K and V codes of every block, from the token stream in its order."""
    blocks = count // BLOCK_ROWS
    tiles = count // TILE_KEYS
    kinds = np.array([kind for kind, _ in token_beats])
    codes = beat_bytes([data for _, data in token_beats]).reshape(-1)

    # expected kind of every beat
    expected = []
    for _ in range(blocks):
        expected += [KIND_Q] * (BLOCK_ROWS * VECTOR_BEATS) + [KIND_G] * (BLOCK_ROWS * VECTOR_BEATS)
        for _ in range(tiles):
            expected += [KIND_K] * (TILE_KEYS * VECTOR_BEATS) + [KIND_V] * (TILE_KEYS * VECTOR_BEATS)
    assert len(token_beats) == len(expected), "token stream length"
    assert np.array_equal(kinds, expected), "token kind out of order"

    # cut the stream into vectors
    vectors = codes.reshape(-1, VECTOR)
    per_block = 2 * BLOCK_ROWS + 2 * TILE_KEYS * tiles
    vectors = vectors.reshape(blocks, per_block, VECTOR)
    queries = vectors[:, :BLOCK_ROWS]
    gates = vectors[:, BLOCK_ROWS:2 * BLOCK_ROWS]
    tile_vectors = vectors[:, 2 * BLOCK_ROWS:].reshape(blocks, tiles, 2, TILE_KEYS, VECTOR)
    return queries, gates, tile_vectors[:, :, 0], tile_vectors[:, :, 1]


def weight_table(weight_words):
    """Weight codes by global head and channel."""
    codes = np.zeros((HEADS, CHANNELS), dtype=np.uint8)
    for partition in range(4):
        for beat in range(PAIR_BEATS):
            word = weight_words[16 * partition + beat]
            for head in range(4):
                for lane in range(8):
                    codes[4 * partition + head, 8 * beat + lane] = (word >> (8 * (8 * head + lane))) & 0xFF
    return codes


def tree_values(sums, nans):
    """FP32 values of exact tree sums, NaN where any operand was NaN."""
    flat_sums = sums.reshape(-1).tolist()
    flat_nans = nans.reshape(-1).tolist()
    return [nx.fixed_to_fp32(total, nan) for total, nan in zip(flat_sums, flat_nans)]


def project_biases(pair_codes, weights):
    """BF16 bias of every pair element and head, accumulated in even and odd beats."""
    elements = pair_codes.reshape(-1, PAIR_BEATS, 8)
    weight_beats = weights.reshape(HEADS, PAIR_BEATS, 8)

    # exact tree sums, all elements at once
    sums = np.einsum("emn,hmn->ehm", FP8_UNITS[elements], FP8_UNITS[weight_beats])
    nans = FP8_NAN[elements].any(axis=2)[:, None, :] | FP8_NAN[weight_beats].any(axis=2)[None, :, :]
    trees = tree_values(sums, nans)

    # accumulate even and odd beats in order
    biases = []
    for start in range(0, len(trees), PAIR_BEATS):
        beats = trees[start:start + PAIR_BEATS]
        even = beats[0]
        odd = beats[1]
        for beat in range(2, PAIR_BEATS, 2):
            even = nx.add(even, beats[beat])
            odd = nx.add(odd, beats[beat + 1])
        biases.append(nx.bf16(nx.add(even, odd)))
    return np.array(biases, dtype=np.int64).reshape(pair_codes.shape[:-1] + (HEADS,))


def score_products(query_codes, key_codes):
    """FP32 of qk/sqrt(24) by row, key and head, before the bias."""
    rows = query_codes.reshape(BLOCK_ROWS, HEADS, 3, 8)
    keys = key_codes.reshape(TILE_KEYS, HEADS, 3, 8)
    sums = np.einsum("rhkn,jhkn->rjhk", FP8_UNITS[rows], FP8_UNITS[keys])
    nans = FP8_NAN[rows].any(axis=3)[:, None] | FP8_NAN[keys].any(axis=3)[None, :]
    partial = tree_values(sums, nans)
    products = []
    for start in range(0, len(partial), 3):
        qk = nx.add(nx.add(partial[start], partial[start + 1]), partial[start + 2])
        products.append(nx.mul(qk, nx.SCALE))
    return np.array(products, dtype=np.int64).reshape(BLOCK_ROWS, TILE_KEYS, HEADS)


def row_softmax(scores, values):
    """Running m, l and pv of one row and head over the 16 keys of a tile."""
    maximum = scores[0]
    total = nx.FP32_ONE
    weighted = list(values[0])
    for key in range(1, TILE_KEYS):
        score = scores[key]

        # poison the row on a NaN score
        if nx.fp32_is_nan(score) or nx.fp32_is_nan(maximum):
            maximum = total = nx.FP32_NAN
            weighted = [nx.FP32_NAN] * HEAD_WIDTH
            continue

        # rescale on a new maximum
        if nx.greater(score, maximum):
            alpha = nx.bf16_to_fp32(nx.exp(nx.add(maximum, nx.negate(score))))
            weight = nx.FP32_ONE
            maximum = score
        else:
            alpha = nx.FP32_ONE
            weight = nx.bf16_to_fp32(nx.exp(nx.add(score, nx.negate(maximum))))

        total = nx.add(nx.mul(alpha, total), weight)
        weighted = [nx.add(nx.mul(alpha, old), nx.mul(weight, value))
                    for old, value in zip(weighted, values[key])]
    return maximum, total, weighted


def merge(state, row):
    """Fold one tile's row result into the stored state of the earlier tiles."""
    if state is None:
        return row
    stored_max, stored_sum, stored = state
    maximum, total, weighted = row

    # poison on a NaN maximum
    if nx.fp32_is_nan(maximum) or nx.fp32_is_nan(stored_max):
        return nx.FP32_NAN, nx.FP32_NAN, [nx.FP32_NAN] * HEAD_WIDTH

    # weigh the older and newer parts
    if nx.greater(maximum, stored_max):
        old_factor = nx.bf16_to_fp32(nx.exp(nx.add(stored_max, nx.negate(maximum))))
        new_factor = nx.FP32_ONE
        stored_max = maximum
    else:
        old_factor = nx.FP32_ONE
        new_factor = nx.bf16_to_fp32(nx.exp(nx.add(maximum, nx.negate(stored_max))))

    stored_sum = nx.add(nx.mul(old_factor, stored_sum), nx.mul(new_factor, total))
    stored = [nx.add(nx.mul(old_factor, old), nx.mul(new_factor, new)) for old, new in zip(stored, weighted)]
    return stored_max, stored_sum, stored


def normalize(state):
    _, stored_sum, stored = state
    scale = nx.recip(stored_sum)
    return [nx.mul(value, scale) for value in stored]


def run_job(count, layer, weight_words, token_beats, pair_beats, progress=None):
    """Output beats of one job, four BF16 values a beat."""
    assert count % 16 == 0 and 16 <= count <= 4096
    assert 0 <= layer < 4 and len(weight_words) == 4 * PAIR_BEATS
    blocks = count // BLOCK_ROWS
    tiles = count // TILE_KEYS

    queries, gates, keys, values = split_tokens(count, token_beats)
    weights = weight_table(weight_words)
    assert len(pair_beats) == count * count * PAIR_BEATS, "pair stream length"
    pairs = beat_bytes(pair_beats).reshape(blocks, tiles, BLOCK_ROWS, TILE_KEYS, CHANNELS)

    # widen V once
    widened = np.array([nx.fp8_to_fp32(code) for code in range(256)], dtype=np.int64)
    widened_values = widened[values]

    output = []
    for block in range(blocks):
        biases = project_biases(pairs[block], weights).tolist()
        states = [[None] * HEADS for _ in range(BLOCK_ROWS)]

        for tile in range(tiles):
            products = score_products(queries[block], keys[block, tile]).tolist()
            tile_values = widened_values[block, tile].reshape(TILE_KEYS, HEADS, HEAD_WIDTH)
            for row in range(BLOCK_ROWS):
                for head in range(HEADS):
                    scores = [nx.add(products[row][key][head], nx.bf16_to_fp32(biases[tile][row][key][head]))
                              for key in range(TILE_KEYS)]
                    head_values = tile_values[:, head].tolist()
                    result = row_softmax(scores, head_values)
                    states[row][head] = merge(states[row][head] if tile else None, result)

        # normalize and gate
        for row in range(BLOCK_ROWS):
            attention = []
            for head in range(HEADS):
                attention += normalize(states[row][head])
            gated = [nx.mul(value, nx.bf16_to_fp32(nx.sigmoid(gate)), 8) >> 16
                     for value, gate in zip(attention, gates[block, row].tolist())]
            for beat in range(VECTOR // 4):
                word = 0
                for lane in range(4):
                    word |= gated[4 * beat + lane] << (16 * lane)
                output.append(word)
        if progress:
            progress(f"block {block + 1} of {blocks} done")
    return output


def read_hex(path):
    return [int(text, 16) for text in Path(path).read_text().split()]


def run_case(directory, progress=None):
    directory = Path(directory)
    count, layer, token_count, pair_count, output_count = read_hex(directory / "config.hex")
    weight_words = read_hex(directory / "weights.hex")
    tokens = [(int(text[0], 16), int(text[1:], 16)) for text in (directory / "tokens.hex").read_text().split()]
    pairs = read_hex(directory / "pair.hex")
    assert len(tokens) == token_count and len(pairs) == pair_count
    output = run_job(count, layer, weight_words, tokens, pairs, progress)
    assert len(output) == output_count
    return output


if __name__ == "__main__":
    for case in sys.argv[1:]:
        started = time.time()
        output = run_case(case, lambda text: print(f"  {text}", flush=True))
        expected = read_hex(Path(case) / "expected.hex")
        mismatches = sum(got != want for got, want in zip(output, expected))
        verdict = "matches" if mismatches == 0 and len(output) == len(expected) else f"{mismatches} beats differ from"
        print(f"{case}: {len(output)} beats, {verdict} expected.hex ({time.time() - started:.1f} s)")
