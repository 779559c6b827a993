/* Periodic stimulus for the testbench cases */

#include <stdlib.h>
#include <string.h>

#include "stimulus.h"

static const int32_t halfband[23] = {
    -147, 0, 379, 0, -792, 0, 1531, 0, -3119, 0, 10340, 16384,
    10340, 0, -3119, 0, 1531, 0, -792, 0, 379, 0, -147
};

uint64_t random_next(uint64_t *state)
{
    uint64_t z = (*state += 0x9E3779B97F4A7C15ull);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

int32_t random_range(uint64_t *state, int32_t low, int32_t high)
{
    return low + (int32_t)(random_next(state) % (uint64_t)(high - low + 1));
}

/* Interpolate by 2 circularly with the half-band filter, centred so that even outputs are the inputs */
static void interpolate(const sample_t *in, int length, sample_t *out)
{
    int out_length = 2 * length;

    for (int k = 0; k < out_length; k++) {
        int64_t sum_i = 0;
        int64_t sum_q = 0;
        for (int tap = 0; tap < 23; tap++) {
            int n = ((k + 11 - tap) % out_length + out_length) % out_length;
            if (n & 1)
                continue;
            sum_i += (int64_t)halfband[tap] * in[n / 2].i;
            sum_q += (int64_t)halfband[tap] * in[n / 2].q;
        }
        out[k].i = sat_s16(rne(sum_i, 14));
        out[k].q = sat_s16(rne(sum_q, 14));
    }
}

static void band_signal(uint64_t *state, int32_t amplitude, sample_t out[256])
{
    sample_t symbols[64];
    sample_t half[128];

    for (int m = 0; m < 64; m++) {
        symbols[m].i = random_range(state, -amplitude, amplitude);
        symbols[m].q = random_range(state, -amplitude, amplitude);
    }
    interpolate(symbols, 64, half);
    interpolate(half, 128, out);
}

static sample_t complex_scale(sample_t x, int32_t re, int32_t im, int shift)
{
    sample_t y;

    y.i = sat_s16(rne((int64_t)x.i * re - (int64_t)x.q * im, shift));
    y.q = sat_s16(rne((int64_t)x.i * im + (int64_t)x.q * re, shift));
    return y;
}

/* Place band 1 at +fs/4 and band 2 at -fs/4, each delayed by its own path */
static void combine(const sample_t ref[2][256], const int path_delay[2], sample_t out[512])
{
    sample_t up[2][512];

    interpolate(ref[0], 256, up[0]);
    interpolate(ref[1], 256, up[1]);
    for (int n = 0; n < 512; n++) {
        sample_t u1 = up[0][((n - path_delay[0]) % 512 + 512) % 512];
        sample_t u2 = up[1][((n - path_delay[1]) % 512 + 512) % 512];

        /* Shifting up by +fs/4 is the band 2 mixing sequence, and the other way round */
        sample_t b1 = mix_band(2, n, u1);
        sample_t b2 = mix_band(1, n, u2);
        out[n].i = b1.i + b2.i;
        out[n].q = b1.q + b2.q;
    }
}

static int32_t peak(const sample_t *x, int length)
{
    int32_t largest = 0;

    for (int n = 0; n < length; n++) {
        int32_t a = abs(x[n].i) > abs(x[n].q) ? abs(x[n].i) : abs(x[n].q);
        if (a > largest)
            largest = a;
    }
    return largest;
}

/* Model a compressive amplifier with AM/PM and one sample of memory in integers */
static void amplifier(const sample_t in[512], uint32_t obs[512])
{
    const int64_t compression = 9830;
    const int64_t phase_shift = 1638;
    const int32_t memory_re = 983;
    const int32_t memory_im = -655;
    const int32_t gain_re = 31130;
    const int32_t gain_im = 3277;

    for (int n = 0; n < 512; n++) {
        sample_t x = in[n];
        sample_t previous = in[(n + 511) % 512];
        int64_t power = (int64_t)x.i * x.i + (int64_t)x.q * x.q;
        int64_t previous_power = (int64_t)previous.i * previous.i + (int64_t)previous.q * previous.q;

        /* Apply the gain (1 - 0.3 |x|^2) + j 0.05 |x|^2 in Q30 */
        int64_t g_re = ((int64_t)1 << 30) - rne(compression * power, 15);
        int64_t g_im = rne(phase_shift * power, 15);
        int64_t y_re = rne(x.i * g_re - x.q * g_im, 30);
        int64_t y_im = rne(x.i * g_im + x.q * g_re, 30);

        /* Add the memory term scaled by the previous power */
        sample_t echo = complex_scale(previous, memory_re, memory_im, 15);
        int64_t echo_scale = ((int64_t)1 << 30) + previous_power;
        y_re += rne(echo.i * echo_scale, 30);
        y_im += rne(echo.q * echo_scale, 30);

        sample_t y = { sat_s16(y_re), sat_s16(y_im) };
        obs[n] = pack_sample(complex_scale(y, gain_re, gain_im, 15));
    }
}

void stimulus_workload(uint64_t seed, int delay1, int delay2, uint32_t ref1[256], uint32_t ref2[256], uint32_t obs[512])
{
    uint64_t state = seed;
    sample_t ref[2][256];
    sample_t combined[512];
    int path_delay[2] = { 2 * (delay1 & 1023) - 11, 2 * (delay2 & 1023) - 11 };
    const int32_t target_peak = 24000;

    band_signal(&state, 16384, ref[0]);
    band_signal(&state, 16384, ref[1]);

    /* Scale both bands so that the combined signal peaks near target_peak */
    combine(ref, path_delay, combined);
    int64_t scale = ((int64_t)target_peak << 15) / peak(combined, 512);
    for (int band = 0; band < 2; band++) {
        for (int m = 0; m < 256; m++) {
            ref[band][m].i = sat_s16(rne(ref[band][m].i * scale, 15));
            ref[band][m].q = sat_s16(rne(ref[band][m].q * scale, 15));
        }
    }
    combine(ref, path_delay, combined);
    amplifier(combined, obs);

    for (int m = 0; m < 256; m++) {
        ref1[m] = pack_sample(ref[0][m]);
        ref2[m] = pack_sample(ref[1][m]);
    }
}

static uint32_t full_scale_word(uint64_t *state)
{
    static const int32_t levels[3] = { 32767, -32767, -32768 };
    sample_t x;

    x.i = levels[random_next(state) % 3];
    x.q = levels[random_next(state) % 3];
    return pack_sample(x);
}

void stimulus_full_scale(uint64_t seed, uint32_t ref1[256], uint32_t ref2[256], uint32_t obs[512])
{
    uint64_t state = seed;

    for (int m = 0; m < 256; m++) {
        ref1[m] = full_scale_word(&state);
        ref2[m] = full_scale_word(&state);
    }
    for (int n = 0; n < 512; n++)
        obs[n] = full_scale_word(&state);
}
