"""Detection, estimate and decode figures of the model"""

import argparse
import math
import multiprocessing
import sys

import numpy as np

import plhd_model as model
import plhd_signal as signal

PERIOD = 1024


def one_search(seed, esn0_db, passes, threshold, header=True):
    """One search of K passes at P = 1024, W = 0, full rate. Returns a dict of outcomes."""
    rng = np.random.default_rng(seed)
    count = PERIOD * passes
    position = int(rng.integers(100, 924))
    code = int(rng.integers(0, 128))
    frequency = float(rng.uniform(-0.2, 0.2))
    phase = float(rng.uniform(0, 2 * math.pi))
    headers = signal.periodic_headers(count, position, PERIOD, code) if header else []
    sym_i, sym_q = signal.make_symbols(count, headers, frequency, phase, esn0_db, rng)
    config = model.Config(period=PERIOD, window=0, passes=passes, threshold=threshold)
    result = model.run(np.ones(count, dtype=bool), sym_i, sym_q, config)
    search = result.searches[0]
    energy = search["energy"]
    outside = np.ones(len(energy), dtype=bool)
    outside[max(position - 2, 0):position + 3] = False
    before = energy[:max(position - 2, 0)]
    outcome = {"seed": seed, "position": position, "code": code, "frequency": frequency,
               "max_energy": int(energy.max()), "header_energy": int(energy[position]),
               "outside_energy": int(energy[outside].max()),
               "before_energy": int(before.max()) if len(before) else 0,
               "detected": search["detected"], "refined": search.get("refined"),
               "mean_energy": float(energy.mean()), "std_energy": float(energy.std())}
    if search["detected"] is not None:
        est = model.to_signed(search["est"], 24) / float(1 << 24)
        error = (est - frequency + 0.5) % 1.0 - 0.5
        job = search.get("job", {})
        outcome.update({"est": est, "error": error, "decoded": job.get("code"),
                        "copies": job.get("copies"), "margin": job.get("margin")})
    return outcome


def run_trials(arguments, workers):
    with multiprocessing.Pool(workers) as pool:
        return pool.starmap(one_search, arguments)


def noise_threshold(passes, trials, workers, seed_base):
    """Mean and standard deviation of the per-search maximum energy on noise alone."""
    arguments = [(seed_base + t, -10.0, passes, 1 << 30, False) for t in range(trials)]
    outcomes = run_trials(arguments, workers)
    maxima = np.array([o["max_energy"] for o in outcomes], dtype=float)
    means = np.array([o["mean_energy"] for o in outcomes])
    stds = np.array([o["std_energy"] for o in outcomes])
    return maxima, means, stds


def header_level(esn0_db, passes, trials, workers, seed_base):
    """Mean header energy and the largest energy outside the header's +-2 positions."""
    arguments = [(seed_base + t, esn0_db, passes, 1 << 30, True) for t in range(trials)]
    outcomes = run_trials(arguments, workers)
    header = np.array([o["header_energy"] for o in outcomes], dtype=float)
    before = np.array([o["before_energy"] for o in outcomes], dtype=float)
    return header, before


def summarize(outcomes):
    trials = len(outcomes)
    hits = [o for o in outcomes if o["detected"] is not None and o["refined"] == o["position"]]
    errors = np.array([o["error"] for o in hits]) if hits else np.array([0.0])
    decoded = [o for o in hits if o["decoded"] == o["code"]]
    return {"trials": trials, "detected": len(hits), "error_std_cycles": float(errors.std()),
            "error_std_rad": float(errors.std() * 2 * math.pi),
            "error_max_cycles": float(np.abs(errors).max()), "decoded": len(decoded)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", type=int, default=64)
    parser.add_argument("--snr", type=float, nargs="+", default=[-10.0])
    parser.add_argument("--trials", type=int, default=100)
    parser.add_argument("--noise-trials", type=int, default=100)
    parser.add_argument("--pilot-trials", type=int, default=10)
    parser.add_argument("--noise-threshold", type=int, default=None)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1000)
    options = parser.parse_args()
    passes = options.passes

    noise_threshold_value = options.noise_threshold
    if noise_threshold_value is None:
        print(f"measuring noise-only searches: K={passes}, {options.noise_trials} searches", flush=True)
        maxima, means, stds = noise_threshold(passes, options.noise_trials, options.workers,
                                              options.seed + 500000)
        mean_pass = means.mean() / passes
        std_pass = stds.mean() / math.sqrt(passes)
        noise_threshold_value = int(passes * mean_pass + 6 * math.sqrt(passes) * std_pass)
        print(f"noise energy per position: mean {means.mean():.1f} std {stds.mean():.1f} "
              f"(per pass: mean {mean_pass:.1f} std {std_pass:.1f})")
        print(f"noise maximum per search: mean {maxima.mean():.1f} std {maxima.std():.1f} "
              f"max {maxima.max():.0f}")
        for sigmas in (6, 7, 8):
            level = passes * mean_pass + sigmas * math.sqrt(passes) * std_pass
            exceed = int(np.sum(maxima >= level))
            print(f"K*mean + {sigmas}*sqrt(K)*std = {level:.0f}: exceeded in {exceed}/{len(maxima)} "
                  f"noise-only searches")
        print(f"99th percentile of the noise maximum {np.percentile(maxima, 99):.0f}")
        print(f"noise threshold used {noise_threshold_value}", flush=True)

    for esn0 in options.snr:
        header, before = header_level(esn0, passes, options.pilot_trials, options.workers,
                                       options.seed + 900000)
        threshold = max(noise_threshold_value, int(header.mean() / 2))
        arguments = [(options.seed + t, esn0, passes, threshold, True) for t in range(options.trials)]
        outcomes = run_trials(arguments, options.workers)
        summary = summarize(outcomes)
        ratio = float(np.max(before / header))
        print(f"Es/N0 {esn0:6.1f} dB K={passes}: header energy {header.mean():.0f}, "
              f"largest earlier/header {ratio:.3f}, threshold {threshold}: "
              f"detected {summary['detected']}/{summary['trials']}, "
              f"estimate error std {summary['error_std_cycles']:.5f} cycles/symbol "
              f"({summary['error_std_rad']:.4f} rad), max {summary['error_max_cycles']:.5f}, "
              f"decoded {summary['decoded']}/{summary['trials']}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
