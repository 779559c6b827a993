/* Cholesky solver */

#include <string.h>

#include "dpd_model.h"

uint32_t (*solver_fma)(uint32_t x, uint32_t y, uint32_t z) = fma32;

static long fma_count;

static uint32_t op(uint32_t x, uint32_t y, uint32_t z)
{
    fma_count++;
    return solver_fma(x, y, z);
}

static uint32_t word_re(uint64_t word)
{
    return (uint32_t)word;
}

static uint32_t word_im(uint64_t word)
{
    return (uint32_t)(word >> 32);
}

static uint64_t make_word(uint32_t re, uint32_t im)
{
    return ((uint64_t)im << 32) | re;
}

static int pivot_fails(uint32_t d)
{
    uint32_t exponent = (d >> 23) & 0xFF;

    /* Outside 2**-124 .. 2**125 the Newton steps of the reciprocal square root would flush */
    return exponent < 3 || exponent > 251 || (d >> 31);
}

static uint32_t rsqrt(uint32_t d)
{
    uint32_t h = op(d, FP32_HALF, FP32_NEG_ZERO);
    uint32_t y = rsqrt_seed(d);

    for (int step = 0; step < 2; step++) {
        uint32_t t = op(y, y, FP32_NEG_ZERO);
        uint32_t u = op(fp32_neg(h), t, FP32_ONE_HALF);
        y = op(y, u, FP32_NEG_ZERO);
    }
    return y;
}

/* L(i, k) for i > k lives in the word of entry {k, i} */
static void factor_element(const gram_image_t *image, int i, int k, uint32_t *re, uint32_t *im)
{
    uint64_t word = gram_read(image, k, i);

    *re = word_re(word);
    *im = word_im(word);
}

static int factor(gram_image_t *image, uint32_t loading, uint32_t rinv[DPD_UNKNOWNS])
{
    for (int j = 0; j < DPD_UNKNOWNS; j++) {
        uint32_t a, b, c, e;

        /* Form the pivot */
        uint32_t d = op(loading, FP32_ONE, word_re(gram_read(image, j, j)));
        for (int k = 0; k < j; k++) {
            factor_element(image, j, k, &a, &b);
            d = op(fp32_neg(a), a, d);
            d = op(fp32_neg(b), b, d);
        }
        if (pivot_fails(d))
            return j;
        rinv[j] = rsqrt(d);
        gram_write(image, j, j, make_word(rinv[j], 0));

        /* Compute the column below the pivot */
        for (int i = j + 1; i < DPD_UNKNOWNS; i++) {
            uint64_t entry = gram_read(image, j, i);
            uint32_t sr = word_re(entry);
            uint32_t si = fp32_neg(word_im(entry));

            for (int k = 0; k < j; k++) {
                factor_element(image, i, k, &a, &b);
                factor_element(image, j, k, &c, &e);
                sr = op(fp32_neg(a), c, sr);
                sr = op(fp32_neg(b), e, sr);
                si = op(fp32_neg(b), c, si);
                si = op(a, e, si);
            }
            gram_write(image, j, i, make_word(op(sr, rinv[j], FP32_NEG_ZERO), op(si, rinv[j], FP32_NEG_ZERO)));
        }
    }
    return -1;
}

static void forward(gram_image_t *image, const uint32_t rinv[DPD_UNKNOWNS])
{
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        uint64_t rhs = gram_read(image, i, DPD_RHS_INDEX);
        uint32_t zr = word_re(rhs);
        uint32_t zi = word_im(rhs);

        for (int k = 0; k < i; k++) {
            uint32_t a, b;
            uint64_t z = gram_read(image, k, DPD_RHS_INDEX);
            uint32_t c = word_re(z);
            uint32_t e = word_im(z);

            factor_element(image, i, k, &a, &b);
            zr = op(fp32_neg(a), c, zr);
            zr = op(b, e, zr);
            zi = op(fp32_neg(a), e, zi);
            zi = op(fp32_neg(b), c, zi);
        }
        gram_write(image, i, DPD_RHS_INDEX, make_word(op(zr, rinv[i], FP32_NEG_ZERO), op(zi, rinv[i], FP32_NEG_ZERO)));
    }
}

static void back(const gram_image_t *image, const uint32_t rinv[DPD_UNKNOWNS], uint32_t w[DPD_UNKNOWNS][2])
{
    for (int i = DPD_UNKNOWNS - 1; i >= 0; i--) {
        uint64_t z = gram_read(image, i, DPD_RHS_INDEX);
        uint32_t wr = word_re(z);
        uint32_t wi = word_im(z);

        for (int k = i + 1; k < DPD_UNKNOWNS; k++) {
            uint32_t a, b;
            uint32_t c = w[k][0];
            uint32_t e = w[k][1];

            factor_element(image, k, i, &a, &b);
            wr = op(fp32_neg(a), c, wr);
            wr = op(fp32_neg(b), e, wr);
            wi = op(fp32_neg(a), e, wi);
            wi = op(b, c, wi);
        }
        w[i][0] = op(wr, rinv[i], FP32_NEG_ZERO);
        w[i][1] = op(wi, rinv[i], FP32_NEG_ZERO);
    }
}

void solve(gram_image_t *image, uint32_t loading, solve_result_t *result)
{
    uint32_t rinv[DPD_UNKNOWNS];

    memset(result, 0, sizeof(*result));
    fma_count = 0;

    int column = factor(image, loading, rinv);
    if (column >= 0) {
        result->pivot_error = 1;
        result->error_column = column;
        result->fma_count = fma_count;
        return;
    }

    forward(image, rinv);
    back(image, rinv, result->w);
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        result->coef[i][0] = coef_from_fp32(result->w[i][0]);
        result->coef[i][1] = coef_from_fp32(result->w[i][1]);
    }
    result->fma_count = fma_count;
}

int adapt(const capture_t *capture, const pass_table_t *table, uint32_t loading, adaptation_t *run)
{
    run->capture = *capture;
    if (gram_accumulate(capture, table, &run->sums) != 0)
        return -1;
    for (int i = 0; i < DPD_UNKNOWNS; i++)
        for (int j = i; j <= DPD_RHS_INDEX; j++)
            if (run->sums.written[i][j] != 1)
                return -1;
    gram_store(&run->sums, &run->gram);
    run->final = run->gram;
    solve(&run->final, loading, &run->result);
    return 0;
}
