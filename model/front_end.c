/* Fixed point, band separation, capture and basis */

#include <stdlib.h>
#include <string.h>

#include "dpd_model.h"

static const int32_t halfband[23] = {
    -147, 0, 379, 0, -792, 0, 1531, 0, -3119, 0, 10340, 16384,
    10340, 0, -3119, 0, 1531, 0, -792, 0, 379, 0, -147
};

int64_t rne(int64_t value, int shift)
{
    if (shift == 0)
        return value;

    int64_t unit = (int64_t)1 << shift;
    int64_t quotient = value >> shift;
    int64_t remainder = value - quotient * unit;
    int64_t half = unit >> 1;

    if (remainder > half || (remainder == half && (quotient & 1)))
        quotient++;
    return quotient;
}

int32_t sat_s16(int64_t value)
{
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return (int32_t)value;
}

int32_t sat_u16(int64_t value)
{
    if (value > 65535)
        return 65535;
    if (value < 0)
        return 0;
    return (int32_t)value;
}

sample_t unpack_sample(uint32_t word)
{
    sample_t sample;

    sample.i = (int16_t)(word & 0xFFFF);
    sample.q = (int16_t)(word >> 16);
    return sample;
}

uint32_t pack_sample(sample_t sample)
{
    return ((uint32_t)(uint16_t)sample.q << 16) | (uint16_t)sample.i;
}

/* Band separation */

sample_t mix_band(int band, uint32_t n, sample_t x)
{
    sample_t y;
    int phase = n & 3;

    /* Band 2 turns the other way, so odd phases swap roles */
    if (band == 2 && (phase & 1))
        phase ^= 2;

    switch (phase) {
    case 0:
        y.i = x.i;
        y.q = x.q;
        break;
    case 1:
        y.i = x.q;
        y.q = sat_s16(-(int64_t)x.i);
        break;
    case 2:
        y.i = sat_s16(-(int64_t)x.i);
        y.q = sat_s16(-(int64_t)x.q);
        break;
    default:
        y.i = sat_s16(-(int64_t)x.q);
        y.q = x.i;
        break;
    }
    return y;
}

sample_t decimate_at(const uint32_t *obs, long obs_length, int band, long k)
{
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    sample_t out;

    for (int tap = 0; tap < 23; tap++) {
        long n = 2 * k - tap;
        if (n < 0 || n >= obs_length)
            continue;
        sample_t mixed = mix_band(band, (uint32_t)n, unpack_sample(obs[n]));
        sum_i += (int64_t)halfband[tap] * mixed.i;
        sum_q += (int64_t)halfband[tap] * mixed.q;
    }
    out.i = sat_s16(rne(sum_i, 15));
    out.q = sat_s16(rne(sum_q, 15));
    return out;
}

/* Capture placement */

uint32_t capture_start(uint32_t ref1_index, uint32_t ref2_index, uint32_t obs_index)
{
    uint32_t newest = ref1_index & 0xFFFF;

    if ((int16_t)(ref2_index - newest) > 0)
        newest = ref2_index & 0xFFFF;
    if ((int16_t)(obs_index - newest) > 0)
        newest = obs_index & 0xFFFF;
    return ((newest + 4 + 255) & ~255u) & 0xFFFF;
}

int capture_streams(const streams_t *streams, uint32_t start, int delay1, int delay2, capture_t *capture)
{
    int delays[2] = { delay1 & 1023, delay2 & 1023 };
    long latest = delays[0] > delays[1] ? delays[0] : delays[1];

    for (int band = 0; band < 2; band++) {
        long first_ref = (long)start + latest - delays[band];
        long first_obs = (long)start + latest;

        if (first_ref + DPD_SAMPLES > streams->ref_length[band])
            return -1;
        if (2 * (first_obs + DPD_SAMPLES) > streams->obs_length)
            return -1;
        for (int n = 0; n < DPD_SAMPLES; n++) {
            capture->ref[band][n] = streams->ref[band][first_ref + n];
            sample_t y = decimate_at(streams->obs, streams->obs_length, band + 1, first_obs + n);
            capture->obs[band][n] = pack_sample(y);
        }
    }
    return 0;
}

int capture_periodic(const uint32_t ref1[256], const uint32_t ref2[256], const uint32_t obs[512],
                     uint32_t ref1_index, uint32_t ref2_index, uint32_t obs_index,
                     int delay1, int delay2, capture_t *capture)
{
    uint32_t start = capture_start(ref1_index, ref2_index, obs_index);

    /* The indices wrap at 2**16, so a start of 0 follows a full run of the filters */
    if (start < 256)
        start += 65536;

    long ref_length = (long)start + 1024 + DPD_SAMPLES;
    long obs_length = 2 * ref_length;
    uint32_t *ref_stream[2];
    uint32_t *obs_stream;
    streams_t streams;
    int status;

    /* Unroll the periodic streams from sample 0 */
    ref_stream[0] = malloc(ref_length * sizeof(uint32_t));
    ref_stream[1] = malloc(ref_length * sizeof(uint32_t));
    obs_stream = malloc(obs_length * sizeof(uint32_t));
    if (!ref_stream[0] || !ref_stream[1] || !obs_stream)
        return -1;
    for (long m = 0; m < ref_length; m++) {
        ref_stream[0][m] = ref1[m & 255];
        ref_stream[1][m] = ref2[m & 255];
    }
    for (long n = 0; n < obs_length; n++)
        obs_stream[n] = obs[n & 511];

    streams.ref[0] = ref_stream[0];
    streams.ref[1] = ref_stream[1];
    streams.ref_length[0] = ref_length;
    streams.ref_length[1] = ref_length;
    streams.obs = obs_stream;
    streams.obs_length = obs_length;
    status = capture_streams(&streams, start, delay1, delay2, capture);

    free(ref_stream[0]);
    free(ref_stream[1]);
    free(obs_stream);
    return status;
}

/* Basis kernels */

static sample_t scale_sample(sample_t y, int32_t factor)
{
    sample_t out;

    out.i = sat_s16(rne((int64_t)y.i * factor, 15));
    out.q = sat_s16(rne((int64_t)y.q * factor, 15));
    return out;
}

void kernels(sample_t y1, sample_t y2, sample_t kernel[2][4])
{
    int32_t envelope1 = sat_u16(rne((int64_t)y1.i * y1.i + (int64_t)y1.q * y1.q, 15));
    int32_t envelope2 = sat_u16(rne((int64_t)y2.i * y2.i + (int64_t)y2.q * y2.q, 15));
    int32_t product = sat_u16(rne((int64_t)envelope1 * envelope2, 15));

    kernel[0][0] = y1;
    kernel[0][1] = scale_sample(y1, envelope1);
    kernel[0][2] = scale_sample(y1, envelope2);
    kernel[0][3] = scale_sample(y1, product);
    kernel[1][0] = y2;
    kernel[1][1] = scale_sample(y2, envelope2);
    kernel[1][2] = scale_sample(y2, envelope1);
    kernel[1][3] = scale_sample(y2, product);
}

/* Tap register */

void taps_clear(taps_t *taps)
{
    memset(taps, 0, sizeof(*taps));
}

void taps_shift(taps_t *taps, sample_t y1, sample_t y2)
{
    sample_t kernel[2][4];

    kernels(y1, y2, kernel);
    for (int band = 0; band < 2; band++) {
        for (int k = 0; k < 4; k++) {
            sample_t *group = &taps->value[16 * band + 4 * k];
            group[3] = group[2];
            group[2] = group[1];
            group[1] = group[0];
            group[0] = kernel[band][k];
        }
    }
}

void basis_matrix(const capture_t *capture, sample_t phi[DPD_SAMPLES][DPD_UNKNOWNS])
{
    taps_t taps;

    taps_clear(&taps);
    for (int n = 0; n < DPD_SAMPLES; n++) {
        taps_shift(&taps, unpack_sample(capture->obs[0][n]), unpack_sample(capture->obs[1][n]));
        memcpy(phi[n], taps.value, sizeof(taps.value));
    }
}

sample_t target_at(const capture_t *capture, int n)
{
    sample_t x1 = unpack_sample(capture->ref[0][n]);
    sample_t x2 = unpack_sample(capture->ref[1][n]);
    sample_t t;

    t.i = x1.i + x2.i;
    t.q = x1.q + x2.q;
    return t;
}
