/* Solver reference and case writer */

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "dpd_model.h"

#define UNKNOWNS 32
#define RHS 32
#define MACROS 5
#define WORDS 128

/* Words of u_gram4 outside the map: w_i, then the unscaled sums by row offset */
#define SCRATCH_W 52
#define SCRATCH_SUM 84

typedef struct {
    uint64_t word[MACROS][WORDS];
} image_t;

typedef struct {
    int error_column;
    int pivots;
    uint32_t pivot[UNKNOWNS];
    uint32_t w[UNKNOWNS][2];
    long operations;
} outcome_t;

static long operations;

static uint32_t op(uint32_t x, uint32_t y, uint32_t z)
{
    operations++;
    return fma32(x, y, z);
}

static uint32_t neg(uint32_t x)
{
    return x ^ 0x80000000u;
}

/* Macro and address of entry {i, j}, from the macro map table */
static void locate(int i, int j, int *macro, int *address)
{
    static const int diagonal[4][4] = {
        { 0, 1, 2, 3 }, { 1, 4, 5, 6 }, { 2, 5, 7, 8 }, { 3, 6, 8, 9 }
    };
    int low = i < j ? i : j;
    int high = i < j ? j : i;

    if (high == RHS) {
        *macro = 4;
        *address = 20 + low;
        return;
    }
    int g = low / 4;
    int h = high / 4;
    if (g == h) {
        int offset = diagonal[low % 4][high % 4];
        *macro = g < 6 ? 3 : 4;
        *address = g < 6 ? 64 + 10 * g + offset : 10 * (g - 6) + offset;
        return;
    }
    int block = 0;
    for (int a = 0; a < 8; a++)
        for (int b = a + 1; b < 8; b++) {
            if (a == g && b == h)
                goto found;
            block++;
        }
found:
    *macro = block / 8;
    *address = 16 * (block % 8) + 4 * (low % 4) + high % 4;
}

static uint64_t get(const image_t *image, int i, int j)
{
    int macro, address;

    locate(i, j, &macro, &address);
    return image->word[macro][address];
}

static void put(image_t *image, int i, int j, uint64_t word)
{
    int macro, address;

    locate(i, j, &macro, &address);
    image->word[macro][address] = word;
}

static uint32_t re(uint64_t word)
{
    return (uint32_t)word;
}

static uint32_t im(uint64_t word)
{
    return (uint32_t)(word >> 32);
}

static uint64_t pack(uint32_t real, uint32_t imag)
{
    return ((uint64_t)imag << 32) | real;
}

static uint32_t exponent(uint32_t x)
{
    return (x >> 23) & 0xFF;
}

static int bad_pivot(uint32_t d)
{
    return exponent(d) < 3 || exponent(d) > 251 || (d >> 31);
}

/* Factor, then forward and back substitution, in place */
static void reference_solve(image_t *image, uint32_t loading, outcome_t *out)
{
    uint32_t rinv[UNKNOWNS];

    operations = 0;
    out->error_column = -1;
    out->pivots = 0;
    for (int j = 0; j < UNKNOWNS; j++) {
        uint32_t d = op(loading, 0x3F800000u, re(get(image, j, j)));
        for (int k = 0; k < j; k++) {
            uint64_t l = get(image, k, j);
            d = op(neg(re(l)), re(l), d);
            d = op(neg(im(l)), im(l), d);
        }
        out->pivot[j] = d;
        out->pivots = j + 1;
        if (bad_pivot(d)) {
            out->error_column = j;
            out->operations = operations;
            return;
        }

        /* Reciprocal square root */
        uint32_t h = op(d, 0x3F000000u, 0x80000000u);
        uint32_t y = rsqrt_seed(d);
        for (int step = 0; step < 2; step++) {
            uint32_t t = op(y, y, 0x80000000u);
            uint32_t u = op(neg(h), t, 0x3FC00000u);
            y = op(y, u, 0x80000000u);
        }
        rinv[j] = y;
        put(image, j, j, pack(y, 0));

        /* Rows below the pivot */
        for (int i = j + 1; i < UNKNOWNS; i++) {
            uint64_t g = get(image, j, i);
            uint32_t sr = re(g);
            uint32_t si = neg(im(g));
            for (int k = 0; k < j; k++) {
                uint64_t li = get(image, k, i);
                uint64_t lj = get(image, k, j);
                uint32_t a = re(li), b = im(li), c = re(lj), e = im(lj);
                sr = op(neg(a), c, sr);
                sr = op(neg(b), e, sr);
                si = op(neg(b), c, si);
                si = op(a, e, si);
            }
            if (j > 0)
                image->word[4][SCRATCH_SUM + i - j] = pack(sr, neg(si));
            put(image, j, i, pack(op(sr, rinv[j], 0x80000000u), op(si, rinv[j], 0x80000000u)));
        }
    }

    /* Forward substitution */
    for (int i = 0; i < UNKNOWNS; i++) {
        uint64_t r = get(image, i, RHS);
        uint32_t zr = re(r);
        uint32_t zi = im(r);
        for (int k = 0; k < i; k++) {
            uint64_t l = get(image, k, i);
            uint64_t z = get(image, k, RHS);
            uint32_t a = re(l), b = im(l), c = re(z), e = im(z);
            zr = op(neg(a), c, zr);
            zr = op(b, e, zr);
            zi = op(neg(a), e, zi);
            zi = op(neg(b), c, zi);
        }
        if (i > 0)
            image->word[4][SCRATCH_SUM] = pack(zr, zi);
        put(image, i, RHS, pack(op(zr, rinv[i], 0x80000000u), op(zi, rinv[i], 0x80000000u)));
    }

    /* Back substitution, keeping w_i in the scratch words */
    for (int i = UNKNOWNS - 1; i >= 0; i--) {
        uint64_t z = get(image, i, RHS);
        uint32_t wr = re(z);
        uint32_t wi = im(z);
        for (int k = i + 1; k < UNKNOWNS; k++) {
            uint64_t l = get(image, i, k);
            uint32_t a = re(l), b = im(l), c = out->w[k][0], e = out->w[k][1];
            wr = op(neg(a), c, wr);
            wr = op(neg(b), e, wr);
            wi = op(neg(a), e, wi);
            wi = op(b, c, wi);
        }
        out->w[i][0] = op(wr, rinv[i], 0x80000000u);
        out->w[i][1] = op(wi, rinv[i], 0x80000000u);
        image->word[4][SCRATCH_W + i] = pack(out->w[i][0], out->w[i][1]);
    }
    out->operations = operations;
}

/* Small generator so that a seed gives the same case everywhere */
static uint64_t state = 1;

static uint32_t next_random(void)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (uint32_t)(state >> 16);
}

static double uniform(void)
{
    return (next_random() / 4294967296.0) * 2.0 - 1.0;
}

/* Random sign and mantissa at a given biased exponent */
static uint32_t random_at(uint32_t biased)
{
    return (next_random() & 0x80000000u) | biased << 23 | (next_random() & 0x007FFFFFu);
}

static uint32_t bits(float value)
{
    uint32_t word;

    memcpy(&word, &value, sizeof(word));
    return word;
}

/* Gram matrix and right-hand side of a random least-squares fit */
static void random_system(image_t *image, double scale_spread, int zero_unknown)
{
    static double xr[256][UNKNOWNS], xi[256][UNKNOWNS];
    double tr[256], ti[256], scale[UNKNOWNS], wr[UNKNOWNS], wi[UNKNOWNS];

    for (int u = 0; u < UNKNOWNS; u++) {
        scale[u] = pow(2.0, -scale_spread * (next_random() % 1000) / 1000.0);
        wr[u] = uniform();
        wi[u] = uniform();
    }
    for (int n = 0; n < 256; n++) {
        tr[n] = 1e-3 * uniform();
        ti[n] = 1e-3 * uniform();
        for (int u = 0; u < UNKNOWNS; u++) {
            xr[n][u] = u == zero_unknown ? 0.0 : scale[u] * uniform();
            xi[n][u] = u == zero_unknown ? 0.0 : scale[u] * uniform();
            tr[n] += xr[n][u] * wr[u] - xi[n][u] * wi[u];
            ti[n] += xr[n][u] * wi[u] + xi[n][u] * wr[u];
        }
    }
    for (int i = 0; i < UNKNOWNS; i++) {
        for (int j = i; j <= RHS; j++) {
            double sr = 0.0, si = 0.0;
            for (int n = 0; n < 256; n++) {
                double br = j == RHS ? tr[n] : xr[n][j];
                double bi = j == RHS ? ti[n] : xi[n][j];
                sr += xr[n][i] * br + xi[n][i] * bi;
                si += xr[n][i] * bi - xi[n][i] * br;
            }
            if (i == j)
                si = 0.0;
            put(image, i, j, pack(bits((float)sr), bits((float)si)));
        }
    }
}

static void write_image(const char *path, const image_t *image)
{
    FILE *file = fopen(path, "w");

    if (!file) {
        perror(path);
        exit(1);
    }
    for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < WORDS; a++)
            fprintf(file, "%016llx\n", (unsigned long long)image->word[m][a]);
    fclose(file);
}

/* Cross-check against the project's C model on the same input */
static void check_model(const image_t *input, uint32_t loading, const outcome_t *out, const image_t *final)
{
    gram_image_t model;
    solve_result_t result;

    memcpy(model.word, input->word, sizeof(model.word));
    solve(&model, loading, &result);
    if (result.pivot_error != (out->error_column >= 0) ||
        (result.pivot_error && result.error_column != out->error_column)) {
        fprintf(stderr, "FAIL reference and C model disagree on the pivot check\n");
        exit(1);
    }
    if (result.pivot_error)
        return;
    for (int i = 0; i < UNKNOWNS; i++)
        if (result.w[i][0] != out->w[i][0] || result.w[i][1] != out->w[i][1]) {
            fprintf(stderr, "FAIL reference and C model disagree on w_%d\n", i);
            exit(1);
        }
    for (int i = 0; i < UNKNOWNS; i++)
        for (int j = i; j <= RHS; j++)
            if (get(final, i, j) != gram_read(&model, i, j)) {
                fprintf(stderr, "FAIL reference and C model disagree on word {%d, %d}\n", i, j);
                exit(1);
            }
}

int main(int argc, char **argv)
{
    if (argc != 4) {
        fprintf(stderr, "usage: %s DIRECTORY CASE SEED\n", argv[0]);
        return 2;
    }
    const char *directory = argv[1];
    const char *name = argv[2];
    state = strtoull(argv[3], NULL, 0) * 0x9E3779B97F4A7C15ull + 1;

    image_t input, final;
    uint32_t loading;
    int expect_column = -1;
    int pivot_column = -1;
    uint32_t pivot_exponent = 0;

    /* Fill unused words with noise to catch stray reads */
    for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < WORDS; a++)
            input.word[m][a] = ((uint64_t)next_random() << 32) | next_random();

    if (!strcmp(name, "random")) {
        random_system(&input, 6.0, -1);
        loading = bits(1e-4f * (float)(next_random() % 100));
    } else if (!strcmp(name, "flat")) {
        random_system(&input, 0.0, -1);
        loading = 0;
    } else if (!strcmp(name, "signed_zeros")) {
        /* Zeros of both signs off the diagonal and in the right-hand side */
        random_system(&input, 2.0, -1);
        for (int i = 0; i < UNKNOWNS; i++)
            for (int j = i + 1; j <= RHS; j++) {
                uint32_t choice = next_random() % 4;
                if (choice < 2)
                    put(&input, i, j, pack(choice ? 0x80000000u : 0, (next_random() & 1) << 31));
            }
        loading = bits(0.5f);
    } else if (!strcmp(name, "overflow")) {
        /* Right-hand side near the top of the range, so that some coefficients are not finite */
        random_system(&input, 12.0, -1);
        for (int i = 12; i < UNKNOWNS; i += 19) {
            uint64_t r = get(&input, i, RHS);
            put(&input, i, RHS, pack((re(r) & 0x807FFFFFu) | 0x7E000000u, (im(r) & 0x807FFFFFu) | 0x7E800000u));
        }
        loading = 0;
    } else if (!strcmp(name, "zero")) {
        random_system(&input, 2.0, 7);
        loading = 0;
        expect_column = 7;
    } else if (!strcmp(name, "negative")) {
        random_system(&input, 2.0, -1);
        uint64_t g = get(&input, 5, 5);
        float value;
        uint32_t word = re(g);
        memcpy(&value, &word, sizeof(value));
        put(&input, 5, 5, pack(bits(value * 0.005f), im(g)));
        loading = 0;
        expect_column = 5;
    } else if (!strcmp(name, "infinite_loading")) {
        random_system(&input, 2.0, -1);
        loading = 0x7F800000u;
        expect_column = 0;
    } else if (!strcmp(name, "nan_loading")) {
        random_system(&input, 2.0, -1);
        loading = 0x7F800001u;
        expect_column = 0;
    } else if (!strcmp(name, "infinite_diagonal")) {
        random_system(&input, 2.0, -1);
        put(&input, 9, 9, pack(0x7F800000u, 0));
        loading = bits(0.01f);
        expect_column = 9;
    } else if (!strcmp(name, "subnormal")) {
        random_system(&input, 2.0, 30);
        put(&input, 30, 30, pack(0x00012345u, 0));
        loading = 0;
        expect_column = 30;
    } else if (!strcmp(name, "loading")) {
        /* Zero Gram matrix, so that every pivot is the loading word itself, which the seed
           argument carries. The right-hand side takes the pivot's exponent to keep w_i near 1. */
        loading = (uint32_t)strtoul(argv[3], NULL, 0);
        uint32_t scale = exponent(loading) < 1 ? 1 : exponent(loading) > 254 ? 254 : exponent(loading);
        for (int i = 0; i < UNKNOWNS; i++) {
            for (int j = i; j < RHS; j++)
                put(&input, i, j, 0);
            put(&input, i, RHS, pack(random_at(scale), random_at(scale)));
        }
        pivot_column = 0;
        pivot_exponent = exponent(loading);
    } else if (!strcmp(name, "small_pivot")) {
        random_system(&input, 2.0, 19);
        put(&input, 19, 19, pack(0x01000000u, 0));
        loading = 0;
        pivot_column = 19;
        pivot_exponent = 2;
    } else if (!strcmp(name, "large_pivot")) {
        random_system(&input, 2.0, -1);
        put(&input, 11, 11, pack(0x7E000000u | (next_random() & 0x007FFFFFu), 0));
        loading = bits(0.01f);
        pivot_column = 11;
        pivot_exponent = 252;
    } else {
        fprintf(stderr, "unknown case %s\n", name);
        return 2;
    }

    outcome_t out;
    final = input;
    reference_solve(&final, loading, &out);

    /* Check the pivot exponent of a range case, and leave its outcome to the reference and C model */
    if (pivot_column >= 0) {
        if (out.pivots <= pivot_column || exponent(out.pivot[pivot_column]) != pivot_exponent) {
            fprintf(stderr, "FAIL case %s: pivot %d does not have biased exponent %u\n", name, pivot_column,
                    pivot_exponent);
            return 1;
        }
        printf("case %s %s: pivot %d is %08x\n", name, argv[3], pivot_column, out.pivot[pivot_column]);
    } else if (out.error_column != expect_column) {
        fprintf(stderr, "FAIL case %s: pivot check gave column %d, the case needs %d\n", name,
                out.error_column, expect_column);
        return 1;
    }
    check_model(&input, loading, &out, &final);

    char path[512];
    mkdir(directory, 0777);
    snprintf(path, sizeof(path), "%s/gram.hex", directory);
    write_image(path, &input);
    snprintf(path, sizeof(path), "%s/final.hex", directory);
    write_image(path, &final);
    snprintf(path, sizeof(path), "%s/expect.txt", directory);
    FILE *file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    fprintf(file, "loading %08x\n", loading);
    if (out.error_column >= 0)
        fprintf(file, "error %d\n", out.error_column);
    else
        for (int i = UNKNOWNS - 1; i >= 0; i--)
            fprintf(file, "coef %d %08x %08x\n", i, out.w[i][0], out.w[i][1]);
    fclose(file);
    if (out.error_column >= 0)
        printf("case %s seed %s: pivot error at column %d, %ld operations, agrees with the C model\n", name,
               argv[3], out.error_column, out.operations);
    else
        printf("case %s seed %s: solved, %ld operations, agrees with the C model\n", name, argv[3],
               out.operations);
    return 0;
}
