import numpy as np
import pytest

import gen_cases as cases
import hsiao
import nce_model as nce


def direct_outputs(weights, inputs, out_w, out_h, out_groups, scale, shift, zero_point):
    outputs = {}
    for y in range(out_h):
        for x in range(out_w):
            for k in range(out_groups):
                values = []
                for channel in range(8 * k, 8 * k + 8):
                    total = 0
                    for position in range(9):
                        ky, kx = divmod(position, 3)
                        for input_channel in range(len(weights[channel][position])):
                            product = weights[channel][position][input_channel] * inputs[y + ky][x + kx][input_channel]
                            total = max(-(1 << 23) + 1, min((1 << 23) - 1, total + product))
                    values.append(nce.requantize(total, scale, shift, zero_point))
                outputs[(y, x, k)] = values
    return outputs


def run_layer(mode, layer, quant_value):
    case = cases.Case("tiny")
    case.place(layer.weight_image(cases.WEIGHT_BASE))
    case.place(layer.input_image(cases.INPUT_BASE))
    case.begin()
    case.configure(mode | cases.RELOAD, layer, cases.WEIGHT_BASE, cases.INPUT_BASE, cases.OUTPUT_BASE, quant_value)
    case.start()
    case.wait_job()
    return case


def stored_bytes(case, layer, y, x, k):
    address = cases.OUTPUT_BASE + (y * layer.out_w + x) * layer.out_groups + k
    data, status = hsiao.decode(case.sim.memory[address])
    assert status == hsiao.CLEAN
    return nce.word_bytes(data)


@pytest.mark.parametrize("mode", [cases.PERF, cases.RED])
def test_tiny_convolution_matches_direct_loops(mode):
    rng = np.random.default_rng(3)
    layer = cases.random_layer(rng, 1, 2, 4, 1)
    case = run_layer(mode, layer, cases.quant(5, 12, -1))
    expected = direct_outputs(layer.weights.tolist(), layer.inputs.tolist(), 4, 1, 2, 5, 12, -1)
    for (y, x, k), values in expected.items():
        assert stored_bytes(case, layer, y, x, k) == values
    assert case.sim.engine.status & nce.DONE


def test_saturation_matches_direct_loops():
    weights = np.full((16, 9, 64), -128)
    weights[8:] = 127
    inputs = np.full((3, 6, 64), -128)
    layer = cases.Layer(8, 2, 4, 1, weights, inputs)
    case = run_layer(cases.PERF, layer, cases.quant(1, 16, 0))
    expected = direct_outputs(weights.tolist(), inputs.tolist(), 4, 1, 2, 1, 16, 0)
    assert expected[(0, 0, 0)] == [127] * 8 and expected[(0, 0, 1)] == [-128] * 8
    for (y, x, k), values in expected.items():
        assert stored_bytes(case, layer, y, x, k) == values
    assert case.sim.engine.status & nce.SAT
